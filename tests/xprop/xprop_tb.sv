// Four-state reset test of the top

`timescale 1ns/100fs

module xprop_tb;

  localparam realtime CLOCK_PERIOD = 0.889;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RING_PHASE = 1.1;
  localparam realtime RESET_START = 0.2;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CYCLES_READY_LOW = 200;
  localparam int CYCLES_READY_HIGH = 200;
  localparam int REPORT_LIMIT = 10;

  // Clocks, and reset pins that start unknown
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  // Idle ports: the valids are low and every payload is unknown
  logic operand_valid = 1'b0;
  logic operand_ready;
  logic [1023:0] operand_data = 'x;
  logic [31:0] operand_active = 'x;
  logic [31:0] operand_segment = 'x;
  logic [31:0] operand_desc = 'x;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [1023:0] result_data;
  logic [31:0] result_mask;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 'x;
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

  // Run the clocks with the ring clock offset, so that no edges meet
  always #(CLOCK_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = !ring_clk;
      #(RING_PERIOD / 2);
    end
  end

  // Check the control outputs at every falling edge of clk once both resets have ended
  bit checking = 1'b0;
  int checked = 0;
  int failures = 0;
  int ring_data_unknown = 0;
  int mask_unknown = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({operand_ready, result_valid, ring_out_valid, scan_out})) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("xprop: FAIL at %0.3f ns, cycle %0d: operand_ready %b result_valid %b ring_out_valid %b scan_out %b",
                   $realtime, checked, operand_ready, result_valid, ring_out_valid, scan_out);
        end
      end
      ring_data_unknown += $isunknown(ring_out_data);
      mask_unknown += $isunknown(result_mask);
    end
  end

  initial begin
    // Hold the design's assertions off until both resets have ended. Their disable iff sees the internal
    // resets at X in the first clk cycles, before the pins reach them through the synchronizers.
    $assertoff(0, dut);

    // Assert both resets together for their minimum lengths
    #(RESET_START);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("xprop: both resets asserted at %0.3f ns", $realtime);
    fork
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
        $display("xprop: ring_rst_n released at %0.3f ns after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
      end
      begin
        #(CORE_RESET_CYCLES * CLOCK_PERIOD);
        rst_n = 1'b1;
        $display("xprop: rst_n released at %0.3f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
      end
    join
    checking = 1'b1;
    $asserton(0, dut);

    // Idle with result_ready low, then high
    repeat (CYCLES_READY_LOW) @(negedge clk);
    result_ready = 1'b1;
    $display("xprop: result_ready high at %0.3f ns after %0d cycles", $realtime, CYCLES_READY_LOW);
    repeat (CYCLES_READY_HIGH) @(negedge clk);
    #(CLOCK_PERIOD / 4);

    $display("xprop: data outputs (not checked): ring_out_data unknown in %0d and result_mask in %0d of %0d cycles",
             ring_data_unknown, mask_unknown, checked);
    if (failures > 0) begin
      $error("xprop: FAIL, a control output was unknown in %0d of %0d cycles after reset", failures, checked);
    end else begin
      $display("xprop: PASS, no control output unknown in %0d cycles after reset", checked);
    end
    $finish;
  end

endmodule
