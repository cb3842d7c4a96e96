// Harness of the SRAM access proof: the unit with its clock toggling at every step of the solver, its reset
// held for the first 16 cycles and free after that, scan off, and every other input free. The output rises
// (bad) when a bank's SRAM chip enable is high while its clock gate's enable is low, in the clock's low phase,
// which is when the gate's latch takes the enable for the next edge. With NO_RESET defined, the reset is
// free from the first step, so the search starts from a state that no reset made.
module sram_access_top (
  input          ring_clk,
  input          reset_late,
  input          operand_valid,
  input  [1023:0] operand_data,
  input  [31:0]  operand_active,
  input  [31:0]  operand_segment,
  input  [31:0]  operand_desc,
  input          result_ready,
  input          ring_in_valid,
  input  [7:0]   ring_in_data,
  input  [19:0]  scan_in,
  output         bad
);
  reg       clk = 1'b0;
  reg [5:0] steps = 6'd0;
  always @($global_clock) begin
    clk <= !clk;
    if (steps != 6'd63) steps <= steps + 6'd1;
  end
`ifdef NO_RESET
  wire started = 1'b1;
`else
  wire started = steps >= 6'd32;
`endif
  wire rst_n = started && !reset_late;

  wire [7:0] ce, enable;
  dut u_dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(rst_n),
    .operand_valid(operand_valid), .operand_data(operand_data), .operand_active(operand_active),
    .operand_segment(operand_segment), .operand_desc(operand_desc), .result_ready(result_ready),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .scan_en(1'b0), .scan_in(scan_in),
    .\u_bank0.sram_enable (ce[0]), .\u_bank0.sram_gate_enable (enable[0]),
    .\u_bank1.sram_enable (ce[1]), .\u_bank1.sram_gate_enable (enable[1]),
    .\u_bank2.sram_enable (ce[2]), .\u_bank2.sram_gate_enable (enable[2]),
    .\u_bank3.sram_enable (ce[3]), .\u_bank3.sram_gate_enable (enable[3]),
    .\u_bank4.sram_enable (ce[4]), .\u_bank4.sram_gate_enable (enable[4]),
    .\u_bank5.sram_enable (ce[5]), .\u_bank5.sram_gate_enable (enable[5]),
    .\u_bank6.sram_enable (ce[6]), .\u_bank6.sram_gate_enable (enable[6]),
    .\u_bank7.sram_enable (ce[7]), .\u_bank7.sram_gate_enable (enable[7])
  );

  wire miss = started && !clk && |(ce & ~enable);
  // With REACH defined, the output is instead any access after the reset, so that the proof is not empty
  wire access = started && !clk && |ce;
`ifdef REACH
  assign bad = access;
`else
  assign bad = miss;
`endif
endmodule
