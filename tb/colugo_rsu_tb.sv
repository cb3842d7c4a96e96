// Colugo-RSU top-level testbench

`timescale 1ns/1ps

module colugo_rsu_tb;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Operand port
  logic operand_valid = 1'b0;
  logic operand_ready;
  logic [1023:0] operand_data = '0;
  logic [31:0] operand_active = '0;
  logic [31:0] operand_segment = '0;
  logic [31:0] operand_desc = '0;

  // Result port
  logic result_valid;
  logic result_ready = 1'b0;
  logic [1023:0] result_data;
  logic [31:0] result_mask;

  // Control ring
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // Scan, held off
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  colugo_rsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .operand_valid(operand_valid),
    .operand_ready(operand_ready),
    .operand_data(operand_data),
    .operand_active(operand_active),
    .operand_segment(operand_segment),
    .operand_desc(operand_desc),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_mask(result_mask),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "rsu_tb_timing.svh"
  `include "rsu_tb_core.svh"
  `include "rsu_tb_ring.svh"
  `include "rsu_tb_tests.svh"

endmodule
