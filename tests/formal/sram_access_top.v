// SRAM access proof harness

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
  // Toggle the clock at every solver step, and hold the reset for the first 16 cycles. With NO_RESET the
  // reset is free from the first step, so the search starts from a state that no reset made.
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

  // Scan is off and every other input is free. The model script cuts MODE.clock_gate_force at the core's
  // synchronizer, so the force is free in every step too.
  wire [7:0] ce, enable;
  wire [7:0] read_valid, bank_reset, stall, out_valid, out_last, out_spill;
  dut u_dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(rst_n),
    .operand_valid(operand_valid), .operand_data(operand_data), .operand_active(operand_active),
    .operand_segment(operand_segment), .operand_desc(operand_desc), .result_ready(result_ready),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .scan_en(1'b0), .scan_in(scan_in)
`include "bank_ports.vh"
  );

  // Rebuild each bank's accesses from its ports, none of which carries the force: a read, a write that goes
  // ahead, or the held write after the two met
  wire [7:0] read_now = read_valid & ~bank_reset;
  wire [7:0] write_now = out_valid & out_last & out_spill & ~stall & ~bank_reset;
  reg  [7:0] meet_q = 8'd0;
  always @(posedge clk) meet_q <= read_now & write_now;
  wire [7:0] access = read_now | write_now | (meet_q & ~bank_reset);

  // Judge in the clock's low phase, when the gates' latches take their enables for the next edge and the
  // SRAMs see the ce_in of that edge. CHECK_GATE asks for the gate's enable with every ce_in, CHECK_CE for
  // ce_in to equal the rebuilt accesses, and REACH for any access at all, so that the proof is not empty.
  wire judged = started && !clk;
`ifdef CHECK_GATE
  wire gate_miss = judged && |(ce & ~enable);
`else
  wire gate_miss = 1'b0;
`endif
`ifdef CHECK_CE
  wire ce_differs = judged && |(ce ^ access);
`else
  wire ce_differs = 1'b0;
`endif
`ifdef REACH
  assign bad = judged && |ce;
`else
  assign bad = gate_miss || ce_differs;
`endif
endmodule
