// Forced clock gates in the idle window

`timescale 1ns/1ps

module power_force;

  real from_ns = 0.0;
  real until_ns = 0.0;
  int margin_cycles = 28;
  real clear_guard_ns = 100.0;
  real set_edge_w_ns = 0.0;
  real start_ns = 0.0;
  real end_ns = 0.0;
  real clear_edge_w_ns = 0.0;
  int window_cycles = 0;
  bit planned = 1'b0;
  bit cleared = 1'b0;

  // Write MODE through the bench's own ring task
  task automatic write_mode(input bit force_bit, output real edge_w);
    bit done;
    power_tb.bench.ring_write(power_tb.bench.REG_MODE, {15'd0, force_bit}, done, edge_w);
    if (done)
      $display("power force: MODE.clock_gate_force %0d written, edge W at %.3f ns", force_bit, edge_w);
    else
      $display("power: ERROR the MODE write of %0d got no answer", force_bit);
  endtask

  // Set the bit at the start of the idle window, hold it over the dump window, then clear it
  initial begin
    if ($value$plusargs("power_force_from_ns=%f", from_ns) && $value$plusargs("power_force_until_ns=%f", until_ns)) begin
      planned = 1'b1;
      void'($value$plusargs("power_force_margin=%d", margin_cycles));
      #(from_ns);
      write_mode(1'b1, set_edge_w_ns);
      $display("FIGURE force_set_edge_w_ns %.3f", set_edge_w_ns);

      // Start the window well after the fourth clk edge after edge W, at a falling edge as the bench's windows
      while ($realtime < set_edge_w_ns + (4 + margin_cycles) * power_tb.bench.clk_period_ns)
        @(posedge power_tb.bench.clk);
      @(negedge power_tb.bench.clk);
      start_ns = $realtime;
      $display("FIGURE force_start_ns %.1f", start_ns);
      $display("power force: window starts %0d clk edges after edge W",
               power_tb.bench.clk_edges_before(start_ns) - power_tb.bench.clk_edges_before(set_edge_w_ns));

      // End the window early enough for the clear to finish inside the bench's idle window
      window_cycles = $rtoi($floor((until_ns - clear_guard_ns - start_ns) / power_tb.bench.clk_period_ns));
      if (window_cycles < 1000)
        $display("power: ERROR the forced window would last only %0d cycles", window_cycles);
      repeat (window_cycles) @(negedge power_tb.bench.clk);
      end_ns = $realtime;
      $display("FIGURE force_end_ns %.1f", end_ns);
      $display("FIGURE force_cycles %0d", window_cycles);

      write_mode(1'b0, clear_edge_w_ns);
      if (clear_edge_w_ns <= end_ns)
        $display("power: ERROR the clear's edge W at %.3f ns is inside the window", clear_edge_w_ns);
      cleared = 1'b1;
    end
  end

  // Flag a run in which the bench ended before the bit was cleared, unless a dump ended it at the window's end
  final begin
    if (planned && !cleared && !power_tb.dumping)
      $display("power: ERROR the run ended at %.1f ns before the bit was cleared", $realtime);
  end

endmodule

bind power_tb power_force u_force ();
