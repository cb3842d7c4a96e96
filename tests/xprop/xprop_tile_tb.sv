// Four-state reset test of the lane tile

`timescale 1ns/100fs

module xprop_tile_tb;

  localparam realtime CLOCK_PERIOD = 0.889;
  localparam int RESET_CYCLES = 22;
  localparam int CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  // The reset comes from a top register, so it is synchronous; the other controls are idle
  logic clk = 1'b0;
  logic rst = 1'bx;
  logic reset_pin_n;
  logic stall = 1'b0;
  logic clock_gate_force = 1'b0;
  logic [2:0] tile_index = 3'd5;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 'x;
  logic [1:0] scan_out;
  logic beat_valid = 1'b0;
  logic [1:0] total_write_valid = 2'b00;

  // Payload is unknown
  logic beat_index = 1'bx;
  logic [1:0] beat_kind = 'x;
  logic [1:0] beat_format = 'x;
  logic [2:0] beat_function = 'x;
  logic beat_fill = 1'bx;
  logic [63:0] beat_data = 'x;
  logic [63:0] fill_data = 'x;
  logic [1:0] beat_active = 'x;
  logic [1:0] beat_segment = 'x;
  logic [1:0] beat_mask = 'x;
  logic [33:0] link_l1_in = 'x;
  logic [33:0] link_l2_in = 'x;
  logic [33:0] link_l3_in = 'x;
  logic [33:0] link_l4_in = 'x;
  logic [32:0] carry_in = 'x;
  logic [9:0] total_write_lane = 'x;
  logic [63:0] total_write_value = 'x;
  logic [33:0] link_l1_out;
  logic [33:0] link_l2_out;
  logic [33:0] link_l3_out;
  logic [33:0] link_l4_out;
  logic [33:0] beat_total;
  logic result_valid;
  logic [63:0] result_data;
  logic [1:0] result_mask;

  // The raw pin follows the reset; only the tile's assertions read it
  assign reset_pin_n = !rst;

  rsu_tile dut (.*);

  always #(CLOCK_PERIOD / 2) clk = !clk;

  // Check the control outputs at every falling edge of clk after reset
  bit checking = 1'b0;
  int checked = 0;
  int failures = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({result_valid, scan_out})) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("xprop tile: FAIL at %0.3f ns, cycle %0d: result_valid %b scan_out %b",
                   $realtime, checked, result_valid, scan_out);
        end
      end
    end
  end

  initial begin
    // Assert the reset from the first falling edge for its length
    @(negedge clk);
    rst = 1'b1;
    $display("xprop tile: rst asserted at %0.3f ns", $realtime);
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    $display("xprop tile: rst released at %0.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);
    checking = 1'b1;

    repeat (CYCLES) @(negedge clk);
    #(CLOCK_PERIOD / 4);
    if (failures > 0) begin
      $error("xprop tile: FAIL, a control output was unknown in %0d of %0d cycles after reset", failures, checked);
    end else begin
      $display("xprop tile: PASS, no control output unknown in %0d cycles after reset", checked);
    end
    $finish;
  end

endmodule
