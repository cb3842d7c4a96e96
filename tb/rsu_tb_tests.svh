// Runs

  // Release the power-up resets
  // Both resets are low from time 0, and result_ready too, so that any start state is cleared.
  task automatic power_up();
    core_fall_cycle = 0;
    engine_on = 1'b1;
    core_reset(CORE_RESET_MIN_CYCLES, 1'b1);
  endtask

  // Design review cases 1 and 7: warps 0-49 and 202-218 of the ops set
  task automatic test_ops();
    ready_mode = READY_HIGH;
    run_set("ops");
  endtask

  // Design review cases 5 and 10: interleaved FP32 chains, format changes in a chain, random stalls
  task automatic test_chains();
    ready_mode = READY_RANDOM;
    ready_drop_percent = 20;
    run_set("chains");
  endtask

  // Design review cases 2, 4, 6 and 9: bank map, held fill latency, flush between chained passes, overwrite
  task automatic test_scratchpad();
    ready_mode = READY_HIGH;
    check_held_fill_latency = 1'b1;
    check_fill_distance = 1'b1;
    run_set("scratchpad");
    $display("[%0t] held fills seen: %0d, latency checked on %0d", $time, held_fills, held_fill_latencies);
    if (held_fill_latencies == 0)
      fail("scratchpad: no held fill had its latency checked");
    check_fill_release();
  endtask

  // Spill and fill warps of the scratchpad set
  // Warp 24 spills entry 40 and warp 25 fills it. Warps 270 and 271 both spill entry 70 and warp 272 fills it.
  localparam int RELEASE_SPILL_WARP = 24;
  localparam int RELEASE_TWO_SPILLS_WARP = 270;
  int release_two_spills_gaps [5] = '{0, 20, 21, 22, 23};
  int release_checked = 0;

  // Replay spills of one entry and then its fill, presented a given number of idle cycles after the last
  // spill's transfer, and check the edge at which the fill is taken
  // The replay runs after the whole set, so the entry holds the values that the model reads back. A fill
  // presented before the spill's bank write (edge 23 after its transfer) waits for the edge after it, and
  // one presented later is taken at the second edge after operand_valid rises.
  task automatic replay_fill_release(input int first, input int fill, input int gap);
    int spill_cycle;
    int presented;
    int expected;
    int checked_before;

    wait_drained();
    checked_before = results_checked;
    gap_warp = fill;
    gap_cycles = gap;
    replay_warps(first, fill + 1);
    gap_warp = -1;

    spill_cycle = accept_cycle[fill - 1];
    presented = present_start;
    expected = presented + 1;
    if (expected < spill_cycle + FILL_RELEASE_EDGE)
      expected = spill_cycle + FILL_RELEASE_EDGE;

    // Check the window, then the release edge
    if (accept_cycle[first] < 0 || accept_cycle[fill] < 0 || results_checked != checked_before + 1)
      fail($sformatf("fill release: warps %0d to %0d were not all transferred, or the fill result was not checked",
                     first, fill));
    else if (last_stall_cycle >= accept_cycle[first])
      fail($sformatf("fill release: stall in cycle %0d after the spill, release of warp %0d not checked",
                     last_stall_cycle, fill));
    else if (presented != spill_cycle + 1 + gap)
      fail($sformatf("fill release: warp %0d presented %0d cycles after the spill, meant %0d, release not checked",
                     fill, presented - spill_cycle, gap + 1));
    else if (accept_cycle[fill] != expected)
      fail($sformatf("fill release: spill at edge A, %s presented in cycle A+%0d, transferred at edge A+%0d, expected A+%0d",
                     describe_desc(warp_word(fill, 1)), presented - spill_cycle,
                     accept_cycle[fill] - spill_cycle, expected - spill_cycle));
    else begin
      release_checked++;
      $display("[%0t] fill release: spill at edge A, fill warp %0d presented in cycle A+%0d, transferred at edge A+%0d",
               $time, fill, presented - spill_cycle, accept_cycle[fill] - spill_cycle);
    end
  endtask

  // Sweep the fill from right behind a lone spill to past its release, then fill behind two spills
  task automatic check_fill_release();
    for (int gap = 0; gap <= FILL_RELEASE_EDGE + 2; gap++)
      replay_fill_release(RELEASE_SPILL_WARP, RELEASE_SPILL_WARP + 1, gap);
    foreach (release_two_spills_gaps[k])
      replay_fill_release(RELEASE_TWO_SPILLS_WARP, RELEASE_TWO_SPILLS_WARP + 2, release_two_spills_gaps[k]);
    $display("[%0t] fill release checked on %0d fills", $time, release_checked);
  endtask

  // Design review cases 3 and 10: fill and spill traffic and FP32 chains with a stall at every position
  task automatic test_stalls();
    clear_stall_cover();
    if (run_seed == 2) begin
      ready_mode = READY_AFTER_VALID;
      ready_drop_percent = 15;
    end
    else begin
      ready_mode = READY_RANDOM;
      ready_drop_percent = 30;
    end
    extra_gap_percent = 10;
    extra_gap_max = 4;
    run_set("mixed");
    run_set("chains");
    run_set("scratchpad");
    report_stall_cover(run_seed != 2);
  endtask


  // Workload phases
  localparam int MAX_PHASES = 16;
  logic [31:0] phase_words [0:2*MAX_PHASES];
  int phase_first [MAX_PHASES];
  int phase_last [MAX_PHASES];
  int phase_total = 0;

  task automatic load_phases(input string name);
    phase_words[0] = '0;
    $readmemh({case_dir, "/", name, ".phases.hex"}, phase_words);
    phase_total = int'(phase_words[0]);
    if (phase_total < 6 || phase_total > MAX_PHASES)
      fail($sformatf("phases of %s: %0d phases, expected 6 (setup, A, B, C, D, readback)", name, phase_total));
    for (int p = 0; p < phase_total && p < MAX_PHASES; p++) begin
      phase_first[p] = int'(phase_words[1 + 2*p]);
      phase_last[p] = int'(phase_words[2 + 2*p]);
      if (phase_first[p] > phase_last[p] || phase_last[p] >= warp_total)
        fail($sformatf("phase %0d of %s: warps %0d to %0d do not fit the set", p, name, phase_first[p], phase_last[p]));
    end
  endtask

  // Cycles per accepted warp over a range of warps
  function automatic real accept_interval(input int first, input int last);
    if (last <= first || accept_cycle[first] < 0 || accept_cycle[last] < 0)
      return 1.0e9;
    return real'(accept_cycle[last] - accept_cycle[first]) / real'(last - first);
  endfunction

  // Run one phase and report its rate
  task automatic run_phase(input int phase, input string label, output real interval);
    int gaps [6];
    int first;
    int last;
    first = phase_first[phase];
    last = phase_last[phase];
    run_warps(first, last + 1);
    interval = accept_interval(first, last);
    for (int g = 0; g < 6; g++)
      gaps[g] = 0;
    for (int w = first + 1; w <= last; w++) begin
      int gap;
      gap = accept_cycle[w] - accept_cycle[w - 1];
      gaps[(gap < 2) ? 0 : (gap > 6) ? 5 : gap - 1]++;
    end
    $display("[%0t] phase %s: warps %0d to %0d, %.3f cycles per warp, max latency so far %0d",
             $time, label, first, last, interval, max_latency);
    $display("[%0t] phase %s: accept gaps of 2, 3, 4, 5 and more cycles: %0d %0d %0d %0d %0d",
             $time, label, gaps[1], gaps[2], gaps[3], gaps[4], gaps[5]);
  endtask

  // Time of the clk edge that ends a given bench cycle
  real cycle_zero_ns = 0.0;
  int cycle_zero = 0;

  function automatic real cycle_time_ns(input int at_cycle);
    return cycle_zero_ns + real'(at_cycle - cycle_zero) * clk_period_ns;
  endfunction

  task automatic test_workload();
    real interval_a;
    real interval_b;
    real interval_c;
    real interval_d;
    real setup_interval;
    real readback_interval;
    real load_start_ns;
    real load_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    int load_first;
    int idle_cycles;

    ready_mode = READY_HIGH;
    hold_idle_inputs = 1'b1;
    load_set("workload");
    load_phases("workload");
    reset_accounting();
    core_reset(CORE_RESET_MIN_CYCLES, 1'b0);
    @(negedge clk);
    cycle_zero = cycle;
    cycle_zero_ns = $realtime;

    run_phase(0, "setup", setup_interval);
    run_phase(1, "A (full load, fill and spill)", interval_a);
    run_phase(2, "B (mixed work)", interval_b);
    run_phase(3, "C (one FP32 chain)", interval_c);
    run_phase(4, "D (two FP32 chains)", interval_d);
    run_phase(5, "readback", readback_interval);
    check_set_complete();

    // Keep the first warps of phase A out of the load window while the pipeline fills
    load_first = phase_first[1] + 16;
    load_start_ns = cycle_time_ns(accept_cycle[load_first]);
    load_end_ns = cycle_time_ns(accept_cycle[phase_last[1]]);

    // Hold an idle window with the clock running
    wait_drained();
    idle_cycles = $rtoi($ceil(2200.0 / clk_period_ns));
    @(negedge clk);
    idle_start_ns = $realtime;
    repeat (idle_cycles) begin
      @(negedge clk);
      if (operand_valid || result_valid)
        fail("idle window: a warp or a result is still in flight");
    end
    idle_end_ns = $realtime;

    $display("FIGURE warp_interval %.3f", (interval_a > interval_b) ? interval_a : interval_b);
    $display("FIGURE fp_chain_interval %.3f", interval_c);
    $display("FIGURE fp_two_chain_interval %.3f", interval_d);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE load_start_ns %.1f", load_start_ns);
    $display("FIGURE load_end_ns %.1f", load_end_ns);
    $display("FIGURE idle_start_ns %.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %.1f", idle_end_ns);
    if (latency_samples == 0)
      fail("workload: no latency was measured");
  endtask

  // Check that no result appears with nothing in flight
  task automatic expect_no_result(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (result_valid)
        fail($sformatf("cycle %0d: result_valid high after reset with no warp transferred", cycle));
    end
  endtask

  // Design review case 8: reset from any start state with result_ready low
  task automatic test_reset_both();
    logic [15:0] value;
    bit done;
    real edge_w;

    // Hold result_ready low through the power-up reset and after it
    ready_mode = READY_LOW;
    expect_no_result(64);

    // Reset both domains at each marker, with result_ready low
    ready_mode = READY_RANDOM;
    ready_drop_percent = 20;
    marker_kind = MARKER_BOTH;
    load_set("reset");
    reset_accounting();
    ready_force_low = 40;
    core_reset(CORE_RESET_MIN_CYCLES, 1'b1);
    run_warps(0, warp_total);
    check_set_complete();
    marker_kind = MARKER_NONE;

    // Reset both in each cycle of a snapshot read, with result_ready low
    load_set("ops");
    reset_accounting();
    for (int offset = 0; offset < 48; offset += 2) begin
      ready_mode = READY_LOW;
      prepare_replay(offset % 40);
      stop_index = offset % 40 + 2;
      driver_enable = 1'b1;
      fork
        ring_read(REG_WARP_COUNT, value, done);
        begin
          wait_frame_symbols(1);
          repeat (offset) @(posedge clk);
          request_core_reset(CORE_RESET_MIN_CYCLES, 1'b1);
        end
      join
      wait_cycles(CORE_RESET_MIN_CYCLES + 8);
      driver_enable = 1'b0;
      ready_mode = READY_HIGH;
      wait_drained();
      ring_wait_ready();
      ring_read(REG_MODE, value, done);
      ring_read(REG_WARP_COUNT, value, done);
      replay_warps(offset % 40 + 2, offset % 40 + 3);
    end
    $display("[%0t] both resets in each cycle of a snapshot read: done", $time);

    // Reset both around a MODE write
    for (int offset = 0; offset < 10; offset++) begin
      fork
        ring_write(REG_MODE, 16'h0002, done, edge_w);
        begin
          wait_frame_symbols(3);
          repeat (offset) @(posedge clk);
          request_core_reset(CORE_RESET_MIN_CYCLES, 1'b1);
        end
      join
      wait_drained();
      ring_wait_ready();
      ring_read(REG_MODE, value, done);
      replay_warps(offset, offset + 1);
    end
    $display("[%0t] both resets around a MODE write: done", $time);
  endtask

  // Point the driver at a warp again, with its result owed again
  task automatic prepare_replay(input int first);
    for (int w = first; w < warp_total; w++)
      accept_cycle[w] = -1;
    result_next = 0;
    while (result_next < result_total && int'(result_word(result_next, 0)) < first)
      result_next++;
    present_index = first;
    presenting = 1'b0;
    advance_pending = 1'b0;
    control_loaded = 1'b0;
    head_presented = 1'b0;
  endtask

  task automatic replay_warps(input int first, input int last);
    prepare_replay(first);
    run_warps(first, last);
  endtask

  // Wait until the driver has finished its range
  task automatic wait_warps_done();
    @(posedge clk);
    while (!(present_index >= stop_index && core_drained()) && !run_finished)
      @(posedge clk);
    driver_enable = 1'b0;
  endtask

  // Reset the core with the first warp presented during the reset, so that it is taken in the first
  // cycle after the reset ends
  task automatic core_reset_then_warps(input int first, input int last, input bit with_ring);
    prepare_replay(first);
    stop_index = last;
    control_loaded = 1'b1;
    gap_left = 0;
    drain_wanted = 1'b0;
    marker_wait = 1'b1;
    request_core_reset(CORE_RESET_MIN_CYCLES, with_ring);
    driver_enable = 1'b1;
    wait_warps_done();
  endtask

  // Wait until the ring takes a frame after its reset
  task automatic ring_wait_ready();
    @(posedge ring_clk);
    while ((ring_reset_left > 0 || ring_release_pending || ring_reset_asserted ||
            ring_cycle < ring_rise_cycle + RING_RESET_EXIT_CYCLES - 1) && !run_finished)
      @(posedge ring_clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // Wait until the current frame has sent a given number of symbols
  task automatic wait_frame_symbols(input int count);
    while (!(ring_busy && ring_frame_symbol >= count) && !run_finished)
      @(posedge ring_clk);
  endtask

  // Send a frame to another node and check that it passes unchanged
  task automatic ring_pass_through(input logic [7:0] hop, input int address);
    logic [7:0] back [4];
    logic [7:0] command;
    bit done;
    real edge_r;
    real edge_w;
    command = 8'(address) | 8'h20;
    ring_frame(hop, command, 16'h3CC3, back, done, edge_r, edge_w);
    if (done)
      check_frame_answer(hop, command, 16'h3CC3, back, 1'b0);
  endtask

  // Random ring traffic beside core traffic
  bit traffic_done = 1'b0;

  task automatic ring_activity(input bit with_resets, input bit with_hold);
    logic [15:0] value;
    bit done;
    real edge_w;
    int choice;
    while (!traffic_done && !run_finished) begin
      choice = random_below(100);
      if (choice < 20)
        ring_read(REG_WARP_COUNT, value, done);
      else if (choice < 40)
        ring_read(REG_STATUS, value, done);
      else if (choice < 50)
        ring_read(REG_MODE, value, done);
      else if (choice < 60)
        ring_write(REG_MODE, {14'd0, with_hold && random_percent(30), random_percent(50)}, done, edge_w);
      else if (choice < 68)
        ring_write(REG_STATUS, 16'h0001, done, edge_w);
      else if (choice < 76)
        ring_pass_through(8'(1 + random_below(255)), random_below(16));
      else if (choice < 82 && with_resets) begin
        ring_reset(RING_RESET_MIN_CYCLES + random_below(3));
        ring_read(REG_MODE, value, done);
        if (!done)
          fail($sformatf("ring cycle %0d: first frame after the ring reset got no answer", ring_cycle));
      end
      else
        repeat (1 + random_below(12)) @(posedge ring_clk);
    end
    ring_write(REG_MODE, 16'h0000, done, edge_w);
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [7:0] back [4];
    bit done;
    real edge_r;
    real edge_w;

    ready_mode = READY_HIGH;
    load_set("ops");
    reset_accounting();

    // Read every register after power-up
    $display("[%0t] ring: registers after reset", $time);
    ring_read(REG_MODE, value, done);
    ring_read(REG_STATUS, value, done);
    ring_read(REG_WARP_COUNT, value, done);
    for (int address = 3; address < 16; address += 4)
      ring_read(address, value, done);

    // Write to registers that cannot be written
    ring_write(REG_WARP_COUNT, 16'h1234, done, edge_w);
    ring_write(9, 16'hFFFF, done, edge_w);
    ring_read(REG_WARP_COUNT, value, done);

    // Send frames to other nodes and one with the reserved bit
    $display("[%0t] ring: frames for other nodes", $time);
    ring_pass_through(8'd1, REG_MODE);
    ring_pass_through(8'd255, REG_STATUS);
    ring_pass_through(8'd128, REG_WARP_COUNT);
    ring_frame(8'd0, 8'h20 | 8'(REG_MODE), 16'h0000, back, done, edge_r, edge_w);
    if (done)
      check_frame_answer(8'd0, 8'h20 | 8'(REG_MODE), 16'h0000, back, 1'b0);

    // Write and read back MODE
    $display("[%0t] ring: MODE write and read", $time);
    foreach (mode_values[k]) begin
      ring_write(REG_MODE, mode_values[k], done, edge_w);
      ring_read(REG_MODE, value, done);
    end

    // Count warps and catch a reserved code
    $display("[%0t] ring: WARP_COUNT and format_error", $time);
    run_warps(0, 50);
    wait_ns(60.0);
    ring_read(REG_WARP_COUNT, value, done);
    if (value != 16'd50)
      fail($sformatf("ring: WARP_COUNT %0d after 50 warps", value));
    ring_read(REG_STATUS, value, done);
    run_warps(50, 57);
    wait_ns(60.0);
    ring_read(REG_STATUS, value, done);
    if (!value[0])
      fail("ring: STATUS.format_error 0 after a reserved code");
    ring_write(REG_STATUS, 16'h0000, done, edge_w);
    wait_ns(60.0);
    ring_read(REG_STATUS, value, done);
    ring_write(REG_STATUS, 16'h0001, done, edge_w);
    wait_ns(60.0);
    ring_read(REG_STATUS, value, done);
    if (value[0])
      fail("ring: STATUS.format_error still 1 after its clear");

    // Read busy while a result waits, and after it
    $display("[%0t] ring: busy", $time);
    ready_mode = READY_LOW;
    fork
      run_warps(57, 58);
      begin
        wait (result_valid);
        wait_ns(60.0);
        ring_read(REG_STATUS, value, done);
        if (!value[2])
          fail("ring: STATUS.busy 0 while a result waits");
        ready_mode = READY_HIGH;
      end
    join
    wait_ns(60.0);
    ring_read(REG_STATUS, value, done);
    if (value[2])
      fail("ring: STATUS.busy 1 with no warp in the unit");

    // Hold a presented warp with accept_hold, then release it
    $display("[%0t] ring: accept_hold", $time);
    ring_write(REG_MODE, 16'h0002, done, edge_w);
    fork
      run_warps(58, 61);
      begin
        wait_cycles(150);
        if (accept_cycle[58] >= 0)
          fail("ring: warp taken while accept_hold was set");
        expect_release_accept = 1'b1;
        ring_write(REG_MODE, 16'h0000, done, edge_w);
        wait_cycles(10);
        expect_release_accept = 1'b0;
      end
    join

    // Toggle MODE during traffic with random stalls
    $display("[%0t] ring: MODE changes during traffic", $time);
    ready_mode = READY_RANDOM;
    ready_drop_percent = 20;
    traffic_done = 1'b0;
    fork
      begin
        run_warps(61, 300);
        traffic_done = 1'b1;
      end
      ring_activity(1'b0, 1'b1);
    join

    // Run the rest with every clock gate forced on
    $display("[%0t] ring: clock_gate_force", $time);
    ring_write(REG_MODE, 16'h0001, done, edge_w);
    run_warps(300, warp_total);
    ring_write(REG_MODE, 16'h0000, done, edge_w);
    check_set_complete();
    wait_ns(60.0);
    ring_read(REG_WARP_COUNT, value, done);
    $display("[%0t] ring: %0d frames and %0d symbols checked", $time, ring_frames_checked, ring_symbols_checked);
  endtask

  logic [15:0] mode_values [7] = '{16'h0001, 16'h0002, 16'h0003, 16'h0000, 16'hFFFC, 16'hFFFF, 16'h0000};

  // Make the sticky format error 1 with a warp of a reserved code
  localparam int RESERVED_WARP = 56;

  task automatic set_format_error();
    replay_warps(RESERVED_WARP, RESERVED_WARP + 1);
    wait_ns(60.0);
  endtask

  task automatic test_reset_ring();
    logic [15:0] value;
    bit done;
    real edge_w;
    int start;

    // Reset the ring at random during core traffic
    ready_mode = READY_RANDOM;
    ready_drop_percent = 20;
    extra_gap_percent = 5;
    extra_gap_max = 3;
    load_set("mixed");
    reset_accounting();
    traffic_done = 1'b0;
    fork
      begin
        run_warps(0, warp_total);
        traffic_done = 1'b1;
      end
      ring_activity(1'b1, 1'b1);
    join
    check_set_complete();
    $display("[%0t] ring resets so far: %0d", $time, ring_resets_done);

    // Reset the ring in each cycle of a MODE write
    ready_mode = READY_HIGH;
    extra_gap_percent = 0;
    load_set("ops");
    reset_accounting();
    for (int offset = 0; offset < 8; offset++) begin
      fork
        ring_write(REG_MODE, 16'h0003, done, edge_w);
        begin
          wait_frame_symbols(1);
          repeat (offset) @(posedge ring_clk);
          ring_reset(RING_RESET_MIN_CYCLES);
          ring_read(REG_MODE, value, done);
          if (!done)
            fail($sformatf("ring reset at offset %0d: first frame after it got no answer", offset));
        end
      join
      wait_cycles(8);
      start = cycle;
      replay_warps(offset, offset + 1);
      if (accept_cycle[offset] > start + 4)
        fail($sformatf("ring reset at offset %0d: warp taken %0d cycles after it was presented",
                       offset, accept_cycle[offset] - start));
    end
    $display("[%0t] ring reset in each cycle of a MODE write: done", $time);

    // Reset the ring in each cycle of a snapshot read
    for (int offset = 0; offset < 12; offset++) begin
      fork
        ring_read(REG_WARP_COUNT, value, done);
        begin
          wait_frame_symbols(1);
          repeat (offset) @(posedge ring_clk);
          ring_reset(RING_RESET_MIN_CYCLES);
          ring_read(REG_WARP_COUNT, value, done);
          ring_read(REG_STATUS, value, done);
        end
      join
      replay_warps(8 + offset, 9 + offset);
    end
    $display("[%0t] ring reset in each cycle of a snapshot read: done", $time);

    // Reset the ring in each cycle of an error clear
    for (int offset = 0; offset < 8; offset++) begin
      set_format_error();
      fork
        ring_write(REG_STATUS, 16'h0001, done, edge_w);
        begin
          wait_frame_symbols(1);
          repeat (offset) @(posedge ring_clk);
          ring_reset(RING_RESET_MIN_CYCLES);
        end
      join
      wait_ns(60.0);
      ring_read(REG_STATUS, value, done);
      ring_write(REG_STATUS, 16'h0001, done, edge_w);
      wait_ns(60.0);
      ring_read(REG_STATUS, value, done);
    end

    // Check that a ring reset makes no clear
    set_format_error();
    ring_reset(RING_RESET_MIN_CYCLES);
    wait_ns(60.0);
    ring_read(REG_STATUS, value, done);
    if (!value[0])
      fail("ring reset alone cleared STATUS.format_error");
    $display("[%0t] ring reset in each cycle of an error clear: done", $time);
  endtask

  task automatic test_reset_core();
    logic [15:0] value;
    bit done;
    real edge_w;

    // Reset the core at each marker during traffic with random stalls
    ready_mode = READY_RANDOM;
    ready_drop_percent = 20;
    marker_kind = MARKER_CORE;
    run_set("reset");
    marker_kind = MARKER_NONE;

    // Use the ring during a long core reset
    $display("[%0t] ring during a core reset", $time);
    ready_mode = READY_HIGH;
    request_core_reset(4 * CORE_RESET_MIN_CYCLES, 1'b0);
    wait_ns(40.0);
    ring_read(REG_STATUS, value, done);
    if (!value[1])
      fail("STATUS.core_in_reset 0 during a core reset");
    ring_write(REG_MODE, 16'h0001, done, edge_w);
    ring_read(REG_MODE, value, done);
    ring_read(REG_WARP_COUNT, value, done);
    wait_drained();
    wait_ns(30.0);
    ring_read(REG_STATUS, value, done);
    if (value[1])
      fail("STATUS.core_in_reset 1 after the core reset");
    ring_write(REG_MODE, 16'h0000, done, edge_w);

    // Reset the core in each cycle of a snapshot read
    load_set("ops");
    reset_accounting();
    for (int offset = 0; offset < 48; offset++) begin
      replay_warps(offset % 40, offset % 40 + 2);
      fork
        ring_read(REG_WARP_COUNT, value, done);
        begin
          wait_frame_symbols(1);
          repeat (offset) @(posedge clk);
          core_reset_then_warps(offset % 40 + 2, offset % 40 + 3, 1'b0);
        end
      join
      ring_read(REG_WARP_COUNT, value, done);
      ring_read(REG_STATUS, value, done);
    end
    $display("[%0t] core reset in each cycle of a snapshot read: done", $time);

    // Reset the core around a MODE write, then hold and release a presented warp
    for (int offset = 0; offset < 10; offset++) begin
      fork
        ring_write(REG_MODE, 16'h0002, done, edge_w);
        begin
          wait_frame_symbols(4);
          repeat (offset) @(posedge clk);
          request_core_reset(CORE_RESET_MIN_CYCLES, 1'b0);
        end
      join
      wait_drained();
      fork
        replay_warps(offset, offset + 1);
        begin
          wait_cycles(60);
          if (accept_cycle[offset] >= 0)
            fail($sformatf("core reset at offset %0d: warp taken with accept_hold set", offset));
          expect_release_accept = 1'b1;
          ring_write(REG_MODE, 16'h0000, done, edge_w);
          wait_cycles(10);
          expect_release_accept = 1'b0;
        end
      join
    end
    $display("[%0t] core reset around a MODE write: done", $time);

    // Reset the core around an error clear
    for (int offset = 0; offset < 10; offset += 3) begin
      set_format_error();
      fork
        ring_write(REG_STATUS, 16'h0001, done, edge_w);
        begin
          wait_frame_symbols(4);
          repeat (offset) @(posedge clk);
          core_reset_then_warps(20, 22, 1'b0);
        end
      join
      wait_ns(60.0);
      ring_read(REG_STATUS, value, done);
      if (value[0])
        fail("STATUS.format_error 1 after a core reset");
    end
  endtask

  // Stop a run that hangs
  initial begin
    #25us;
    fail("watchdog: run did not finish in 25 us");
    finish_run();
  end

  // Run the selected test
  initial begin
    #0.01;
    seed_random(run_seed, test_name);
    $display("[%0t] run %s seed %0d, clk period %.3f ns", $time, test_name, run_seed, clk_period_ns);
    power_up();
    case (test_name)
      "ops": test_ops();
      "chains": test_chains();
      "scratchpad": test_scratchpad();
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "workload": test_workload();
      "reset_both": test_reset_both();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
