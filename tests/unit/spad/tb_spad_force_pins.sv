// Force windows of the idle checks

module tb_spad_force_pins;

  colugo_rsu_tb bench ();

  string bad_input = "";

  // Add one SRAM edge in bank 5 just before or just after each force window, or hold its gate open from the
  // first edge of the first window. The core's bit changes at the second clk edge after edge W, and the
  // gates follow it from the fourth, so the extra edge is the third or the fourth.
  task automatic open_gate(input int edges);
    force bench.dut.u_bank5.sram_gate_enable = 1'b1;
    repeat (edges) @(negedge bench.clk);
    release bench.dut.u_bank5.sram_gate_enable;
  endtask

  initial begin
    void'($value$plusargs("bad=%s", bad_input));
    case (bad_input)
      "": ;
      "edge_before_window": forever begin
        @(posedge bench.dut.clock_gate_force);
        @(negedge bench.clk);
        open_gate(1);
      end
      "edge_after_window": forever begin
        @(negedge bench.dut.clock_gate_force);
        repeat (2) @(negedge bench.clk);
        open_gate(1);
      end
      "enable_stuck_in_window": begin
        @(posedge bench.dut.clock_gate_force);
        repeat (2) @(negedge bench.clk);
        $display("[%0t] bad input: bank 5's SRAM gate held open from here", $realtime);
        open_gate(1 << 30);
      end
      default: $fatal(1, "unknown bad input %s", bad_input);
    endcase
  end

  // Show each MODE write of the bit, to place the first failure against it
  always @(bench.dut.u_ring_node.mode[0])
    if (bad_input != "")
      $display("[%0t] MODE.clock_gate_force %0d at edge W", $realtime, bench.dut.u_ring_node.mode[0]);

  // Take the force that the SRAM gates pass at a clk edge from the banks' force registers before that edge
  logic [7:0] gate_force;
  logic       gate_forced = 1'b0;

  assign gate_force = {bench.dut.u_bank7.clock_force_q, bench.dut.u_bank6.clock_force_q,
                       bench.dut.u_bank5.clock_force_q, bench.dut.u_bank4.clock_force_q,
                       bench.dut.u_bank3.clock_force_q, bench.dut.u_bank2.clock_force_q,
                       bench.dut.u_bank1.clock_force_q, bench.dut.u_bank0.clock_force_q};

  always @(posedge bench.clk)
    gate_forced = gate_force === '1;

  // Compare both checks' windows with it in every cycle after the idle check is armed
  int compared = 0;
  int forced_cycles = 0;
  int widened = 0;
  int idle_misses = 0;
  int pin_misses = 0;
  logic [1:0] pin_copies;

  always @(negedge bench.clk) begin
    if (bad_input == "" && bench.dut.u_spad_idle.armed) begin
      compared++;
      forced_cycles += int'(gate_forced);
      pin_copies = bench.dut.u_spad_pin_idle.force_samples[bench.dut.u_spad_pin_idle.SRAM_FOLLOW_EDGE-2];
      if (bench.dut.u_spad_idle.forced !== gate_forced) begin
        idle_misses++;
        if (idle_misses <= 4)
          $error("idle check window %0d where the SRAM gates take the force as %0d", bench.dut.u_spad_idle.forced,
                 gate_forced);
      end

      // The pin check may only widen the window, and only where its two copies of the node disagree
      if (bench.dut.u_spad_pin_idle.forced && !gate_forced && pin_copies[0] !== pin_copies[1]) begin
        widened++;
      end else if (bench.dut.u_spad_pin_idle.forced !== gate_forced) begin
        pin_misses++;
        if (pin_misses <= 4)
          $error("pin check window %0d (copies %b) where the SRAM gates take the force as %0d",
                 bench.dut.u_spad_pin_idle.forced, pin_copies, gate_forced);
      end
    end
  end

  final begin
    if (bad_input == "")
      $display("force windows: %0d cycles compared, %0d forced at the SRAM gates, %0d widened at the pins, %0d idle check and %0d pin check mismatches",
               compared, forced_cycles, widened, idle_misses, pin_misses);
  end

endmodule
