// Force bit written over the locked bench

module tb_spad_force;

  colugo_rsu_tb bench ();

  // Plan of the run, from plusargs
  // +force_at=SET:WARP/SET:WARP/... sets and clears the bit in turn once the bench presents that warp of
  // that set. +force_idle=PAIRS sets and clears it PAIRS times in the idle window of +test=workload.
  string plan_text = "";
  string plan_set [$];
  int    plan_warp [$];
  int    idle_pairs = 0;
  int    hold_cycles = 150;
  int    min_forced_idle = 0;
  int    min_quiet_after_clear = 0;
  int    writes_planned = 0;
  int    writes_done = 0;
  bit    plan_done = 1'b0;

  task automatic parse_plan();
    int start;
    string entry;
    int colon;
    start = 0;
    for (int k = 0; k <= plan_text.len(); k++) begin
      if (k == plan_text.len() || plan_text[k] == "/") begin
        entry = plan_text.substr(start, k - 1);
        colon = -1;
        for (int c = 0; c < entry.len(); c++)
          if (entry[c] == ":")
            colon = c;
        if (colon < 1)
          $fatal(1, "force: '%s' in +force_at is not SET:WARP", entry);
        plan_set.push_back(entry.substr(0, colon - 1));
        plan_warp.push_back(entry.substr(colon + 1, entry.len() - 1).atoi());
        start = k + 1;
      end
    end
  endtask

  // Count the chained scratchpad passes of a set presented while the bit was set
  int    window_start = 0;
  string window_set = "";
  int    chained_int_passes = 0;
  int    chained_fp_passes = 0;

  task automatic count_window(input string set, input int first, input int last);
    logic [31:0] desc;
    int int_passes;
    int fp_passes;
    int_passes = 0;
    fp_passes = 0;
    for (int w = first; w < last; w++) begin
      desc = bench.warp_word(w, 1);
      if (desc[1:0] != 2'd3 && !desc[9] && (desc[10] || desc[11])) begin
        int_passes += int'(desc[3:2] < 2'd2);
        fp_passes += int'(desc[3:2] == 2'd2);
      end
    end
    chained_int_passes += int_passes;
    chained_fp_passes += fp_passes;
    $display("[%0t] force: warps %0d to %0d of set %s presented with the bit set, %0d chained INT32 and %0d chained FP32 passes with a spill or fill",
             $realtime, first, last - 1, set, int_passes, fp_passes);
  endtask

  // Write the bit through the ring and report edge W
  task automatic write_force(input bit value, input string where);
    bit   done;
    real  edge_w;
    bench.ring_write(0, {15'd0, value}, done, edge_w);
    if (done) begin
      writes_done++;
      $display("[%0t] force: MODE.clock_gate_force %0d written %s, edge W at %.3f ns", $realtime, value, where, edge_w);
    end else begin
      $display("[%0t] force: MODE write of %0d %s got no answer", $realtime, value, where);
    end
  endtask

  task automatic wait_warp(input string set, input int warp);
    while (!(bench.set_name == set && bench.present_index >= warp) && !bench.run_finished)
      @(posedge bench.clk);
  endtask

  // The workload's idle window starts once its last warp is done
  task automatic wait_idle_window();
    while (!(bench.set_name == "workload" && bench.warp_total > 0 && bench.present_index >= bench.warp_total &&
             bench.core_drained()) && !bench.run_finished)
      @(posedge bench.clk);
  endtask

  initial begin
    void'($value$plusargs("force_at=%s", plan_text));
    void'($value$plusargs("force_idle=%d", idle_pairs));
    void'($value$plusargs("force_hold=%d", hold_cycles));
    void'($value$plusargs("force_min_forced_idle=%d", min_forced_idle));
    void'($value$plusargs("force_min_quiet_after_clear=%d", min_quiet_after_clear));
    if (plan_text != "")
      parse_plan();
    writes_planned = plan_set.size() + 2 * idle_pairs;
    if (writes_planned == 0)
      $fatal(1, "force: no plan, give +force_at or +force_idle");
    $display("force: %0d MODE writes planned, %0d during traffic and %0d in the idle window", writes_planned,
             plan_set.size(), 2 * idle_pairs);

    // Set and clear during traffic
    foreach (plan_set[k]) begin
      wait_warp(plan_set[k], plan_warp[k]);
      write_force(k % 2 == 0, $sformatf("at warp %0d of set %s", plan_warp[k], plan_set[k]));
      if (k % 2 == 0) begin
        window_set = bench.set_name;
        window_start = bench.present_index;
      end else begin
        count_window(bench.set_name, (window_set == bench.set_name) ? window_start : 0, bench.present_index);
      end
    end

    // Set and clear with the unit idle
    if (idle_pairs > 0) begin
      wait_idle_window();
      for (int pair = 0; pair < idle_pairs; pair++) begin
        write_force(1'b1, $sformatf("in the idle window (%0d of %0d)", pair + 1, idle_pairs));
        repeat (hold_cycles) @(posedge bench.clk);
        write_force(1'b0, $sformatf("in the idle window (%0d of %0d)", pair + 1, idle_pairs));
        repeat (hold_cycles) @(posedge bench.clk);

        // Move the next edge W by half a clk period against the clk edges
        repeat (pair % 2 + 1) @(posedge bench.ring_clk);
      end
    end
    plan_done = 1'b1;
    $display("[%0t] force: plan done", $realtime);
  end

  // Judge the run from the checker's counts, after the assertions have judged each cycle
  final begin
    string shortfall;
    shortfall = "";
    if (!plan_done || writes_done != writes_planned)
      shortfall = {shortfall, $sformatf(" %0d of %0d MODE writes done;", writes_done, writes_planned)};
    if (bench.dut.u_spad_force.sets == 0 || bench.dut.u_spad_force.forced_cycles == 0)
      shortfall = {shortfall, " no forced cycle seen;"};
    if (plan_set.size() > 0 && (chained_int_passes == 0 || chained_fp_passes == 0))
      shortfall = {shortfall, " no chained INT32 or no chained FP32 scratchpad pass ran with the bit set;"};
    if (bench.dut.u_spad_force.forced_idle < min_forced_idle)
      shortfall = {shortfall, $sformatf(" %0d forced idle cycles, fewer than %0d;", bench.dut.u_spad_force.forced_idle,
                                        min_forced_idle)};
    if (bench.dut.u_spad_force.quiet_after_clear < min_quiet_after_clear)
      shortfall = {shortfall, $sformatf(" %0d idle cycles checked after a clear, fewer than %0d;",
                                        bench.dut.u_spad_force.quiet_after_clear, min_quiet_after_clear)};
    if (shortfall == "")
      $display("spad force: PASS");
    else
      $display("spad force: FAIL,%s", shortfall);
  end

endmodule
