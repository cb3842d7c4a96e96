// Operand driver, result checker and core resets

  // Vector files
  localparam int WARP_WORDS = 36;
  localparam int RESULT_WORDS = 34;
  localparam int MAX_WARPS = 4096;
  localparam int MAX_RESULTS = 4096;
  localparam int LANES = 32;

  logic [31:0] warp_words [0:WARP_WORDS*MAX_WARPS];
  logic [31:0] result_words [0:RESULT_WORDS*MAX_RESULTS];
  string case_dir = "tests/cases";
  string set_name = "";
  int warp_total = 0;
  int result_total = 0;

  function automatic logic [31:0] warp_word(input int warp, input int k);
    return warp_words[1 + WARP_WORDS * warp + k];
  endfunction

  function automatic logic [31:0] result_word(input int index, input int k);
    return result_words[1 + RESULT_WORDS * index + k];
  endfunction

  // Descriptor fields
  function automatic bit desc_flush(input logic [31:0] desc);
    return desc[1:0] == 2'd3;
  endfunction

  function automatic bit desc_fill(input logic [31:0] desc);
    return desc[10] && !desc_flush(desc);
  endfunction

  function automatic bit desc_spill(input logic [31:0] desc);
    return desc[11] || desc_flush(desc);
  endfunction

  function automatic bit desc_total(input logic [31:0] desc);
    return desc[12] && !desc_flush(desc);
  endfunction

  function automatic bit desc_fp_arith(input logic [31:0] desc);
    return desc[3:2] == 2'd2 && desc[6:4] <= 3'd2;
  endfunction

  function automatic bit desc_fp_chained(input logic [31:0] desc);
    return desc_fp_arith(desc) && !desc[9] && !desc_flush(desc);
  endfunction

  function automatic bit desc_reserved_code(input logic [31:0] desc);
    return !desc_flush(desc) && (desc[3:2] == 2'd3 || desc[6:4] >= 3'd6);
  endfunction

  // Describe a descriptor for messages
  function automatic string describe_desc(input logic [31:0] desc);
    string kinds [4] = '{"reduce", "inclusive", "exclusive", "flush"};
    string formats [4] = '{"u32", "s32", "f32", "fmt3"};
    string functions [8] = '{"add", "min", "max", "and", "or", "xor", "fn6", "fn7"};
    string text;
    if (desc_flush(desc))
      return $sformatf("flush entry %0d", desc[20:13]);
    text = $sformatf("%0s %0s %0s chain %0d first %0d", kinds[desc[1:0]], formats[desc[3:2]],
                     functions[desc[6:4]], desc[8:7], desc[9]);
    if (desc[10])
      text = {text, " fill"};
    if (desc[11])
      text = {text, " spill"};
    if (desc[12])
      text = {text, " total"};
    return $sformatf("%0s entry %0d", text, desc[20:13]);
  endfunction

  // Load a case set
  task automatic load_set(input string name);
    int last_warp;
    set_name = name;
    warp_words[0] = '0;
    result_words[0] = '0;
    $readmemh({case_dir, "/", name, ".warps.hex"}, warp_words);
    $readmemh({case_dir, "/", name, ".results.hex"}, result_words);
    warp_total = int'(warp_words[0]);
    result_total = int'(result_words[0]);
    if (warp_total <= 0 || warp_total > MAX_WARPS)
      fail($sformatf("set %s: warp count %0d is outside 1 to %0d", name, warp_total, MAX_WARPS));
    if (result_total < 0 || result_total > MAX_RESULTS || result_total > warp_total)
      fail($sformatf("set %s: result count %0d does not fit %0d warps", name, result_total, warp_total));
    last_warp = -1;
    for (int r = 0; r < result_total; r++) begin
      if (int'(result_word(r, 0)) <= last_warp || int'(result_word(r, 0)) >= warp_total) begin
        fail($sformatf("set %s: result %0d names warp %0d out of order", name, r, result_word(r, 0)));
        break;
      end
      last_warp = int'(result_word(r, 0));
    end
    $display("[%0t] set %s: %0d warps, %0d result transfers", $time, name, warp_total, result_total);
  endtask

  // Ready policies
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_AFTER_VALID = 2;
  localparam int READY_LOW = 3;

  // Reset kinds applied at a reset marker
  localparam int MARKER_NONE = 0;
  localparam int MARKER_CORE = 1;
  localparam int MARKER_BOTH = 2;

  // Stall coverage classes
  localparam int CLASS_FILL = 0;
  localparam int CLASS_SPILL = 1;
  localparam int CLASS_FP_CHAIN = 2;
  localparam int CLASS_TOTAL = 3;
  localparam int CLASS_ANY = 4;
  localparam int CLASSES = 5;
  localparam int COVER_AGES = 28;

  // Engine state
  bit engine_on = 1'b0;
  int cycle = 0;
  int working_count = 0;
  bit seen_operand_ready = 1'b0;
  bit seen_result_valid = 1'b0;
  logic [1023:0] seen_result_data = '0;
  logic [31:0] seen_result_mask = '0;
  bit ready_q = 1'b0;
  bit stall_now = 1'b0;
  bit last_result_valid = 1'b0;
  bit last_result_transfer = 1'b0;
  bit last_operand_transfer = 1'b0;
  logic [1023:0] last_result_data = '0;
  logic [31:0] last_result_mask = '0;

  // Driver state
  bit driver_enable = 1'b0;
  int present_index = 0;
  int stop_index = 0;
  bit presenting = 1'b0;
  bit advance_pending = 1'b0;
  bit control_loaded = 1'b0;
  int gap_left = 0;
  bit drain_wanted = 1'b0;
  bit marker_wait = 1'b0;
  int extra_gap_percent = 0;
  int extra_gap_max = 0;
  int marker_kind = MARKER_NONE;
  bit expect_release_accept = 1'b0;
  bit hold_idle_inputs = 1'b0;
  int present_start = 0;
  int gap_warp = -1;
  int gap_cycles = 0;

  // Accounting
  int accept_cycle [MAX_WARPS];
  int accept_working [MAX_WARPS];
  bit isolated [MAX_WARPS];
  int accepted_count = 0;
  int warp_count_expected = 0;
  int last_accept_cycle = -1;
  int quiet_working = 1000;
  int last_stall_cycle = -1;
  int result_next = 0;
  bit head_presented = 1'b0;
  int head_cycle = 0;
  int max_latency = 0;
  int latency_samples = 0;
  int latency_notes = 0;
  int max_latency_warp = -1;
  int results_checked = 0;
  int stuck_cycles = 0;
  int stall_cycles = 0;
  bit check_held_fill_latency = 1'b0;
  int held_fills = 0;
  int held_fill_latencies = 0;
  bit check_fill_distance = 1'b0;
  int last_spill_working [256];
  int last_spill_slack [256];
  int last_fp_chain_accept = -1000;
  bit fill_wait [MAX_WARPS];
  int ready_low_after_accept = 0;
  bit check_ready_origin = 1'b1;
  bit last_presented = 1'b0;

  // Result ready policy
  int ready_mode = READY_LOW;
  int ready_drop_percent = 25;
  int ready_burst_left = 0;
  int ready_force_low = 0;

  // Core reset state
  int core_reset_left = 0;
  bit core_reset_asserted = 1'b1;
  int core_fall_cycle = 0;
  int core_rise_cycle = -1000;
  bit ring_with_core = 1'b0;
  int ring_reset_core_cycles = 0;
  int drop_below = 0;
  int expect_accept_cycle = -1;
  int core_resets_done = 0;

  int stall_cover [CLASSES][COVER_AGES];

  // Clear the accounting of a set
  task automatic reset_accounting();
    for (int w = 0; w < MAX_WARPS; w++) begin
      accept_cycle[w] = -1;
      accept_working[w] = 0;
      fill_wait[w] = 1'b0;
    end
    for (int e = 0; e < 256; e++)
      last_spill_working[e] = -1;
    present_index = 0;
    stop_index = 0;
    presenting = 1'b0;
    advance_pending = 1'b0;
    control_loaded = 1'b0;
    result_next = 0;
    head_presented = 1'b0;
    drop_below = 0;
  endtask

  task automatic clear_stall_cover();
    for (int c = 0; c < CLASSES; c++)
      for (int a = 0; a < COVER_AGES; a++)
        stall_cover[c][a] = 0;
  endtask

  // Results still owed by warps below a given index
  function automatic bit results_owed_below(input int warp);
    return result_next < result_total && int'(result_word(result_next, 0)) < warp;
  endfunction

  function automatic bit core_drained();
    return !presenting && !advance_pending && !results_owed_below(present_index) &&
           quiet_working >= 32 && core_reset_left == 0 && !core_reset_asserted &&
           cycle >= core_rise_cycle + CORE_RESET_EXIT_CYCLES;
  endfunction

  function automatic bit core_in_reset_window();
    return cycle >= core_fall_cycle + CORE_RESET_ENTRY_CYCLES &&
           (core_reset_asserted || cycle < core_rise_cycle + CORE_RESET_EXIT_CYCLES);
  endfunction

  function automatic bit core_near_reset();
    return core_reset_asserted || cycle < core_rise_cycle + CORE_RESET_EXIT_CYCLES;
  endfunction

  // Ask for a core reset, alone or with the ring
  task automatic request_core_reset(input int cycles, input bit with_ring);
    core_reset_left = cycles;
    ring_with_core = with_ring;
    ring_reset_core_cycles = with_ring ? $rtoi($ceil(RING_RESET_MIN_CYCLES * RING_PERIOD_NS / clk_period_ns)) + 2 : 0;
    if (ring_reset_core_cycles > cycles)
      core_reset_left = ring_reset_core_cycles;
  endtask

  // Drive the reset pins
  task automatic core_reset_cycle();
    if (core_reset_left > 0) begin
      if (!core_reset_asserted) begin
        core_reset_asserted = 1'b1;
        core_fall_cycle = cycle;
        head_presented = 1'b0;
        drop_below = present_index;
        for (int e = 0; e < 256; e++)
          last_spill_working[e] = -1;
        if (ring_with_core)
          ring_rst_n = 1'b0;
        rst_n = 1'b0;
        core_fall_time = $realtime;
      end
      core_reset_left--;
    end
    else if (core_reset_asserted) begin
      core_reset_asserted = 1'b0;
      core_rise_cycle = cycle;
      rst_n = 1'b1;
      core_rise_time = $realtime;
      if (ring_with_core)
        ring_rst_n = 1'b1;
      ring_with_core = 1'b0;
      core_resets_done++;
      warp_count_expected = 0;
      // Every warp taken before the release is dropped, including one taken just after the pin fell
      while (result_next < result_total && accept_cycle[int'(result_word(result_next, 0))] >= 0)
        result_next++;
      if (presenting && !mode_model[1])
        expect_accept_cycle = cycle + CORE_RESET_EXIT_CYCLES;
    end
  endtask

  // Next value of result_ready
  function automatic bit next_result_ready();
    if (ready_force_low > 0) begin
      ready_force_low--;
      return 1'b0;
    end
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: begin
        if (ready_burst_left > 0) begin
          ready_burst_left--;
          return 1'b0;
        end
        if (random_percent(4)) begin
          ready_burst_left = random_below(6);
          return 1'b0;
        end
        return !random_percent(ready_drop_percent);
      end
      READY_AFTER_VALID: return seen_result_valid && !random_percent(ready_drop_percent);
      default: return 1'b1;
    endcase
  endfunction

  // Record stall positions of the warps in flight
  task automatic cover_stall();
    for (int w = present_index - 1; w >= 0; w--) begin
      int age;
      logic [31:0] desc;
      if (accept_cycle[w] < 0)
        break;
      age = working_count - accept_working[w];
      if (age >= COVER_AGES)
        break;
      desc = warp_word(w, 1);
      stall_cover[CLASS_ANY][age]++;
      if (desc_fill(desc))
        stall_cover[CLASS_FILL][age]++;
      if (desc_spill(desc))
        stall_cover[CLASS_SPILL][age]++;
      if (desc_fp_chained(desc))
        stall_cover[CLASS_FP_CHAIN][age]++;
      if (desc_total(desc))
        stall_cover[CLASS_TOTAL][age]++;
    end
  endtask

  // Compare one result transfer with the model
  task automatic check_result_transfer();
    int warp;
    int lane_errors;
    logic [31:0] expected_mask;
    if (result_next >= result_total) begin
      fail($sformatf("cycle %0d: result transfer with no result owed (set %s, %0d checked; a spill or flush must not transfer)",
                     cycle, set_name, results_checked));
      return;
    end
    warp = int'(result_word(result_next, 0));
    if (accept_cycle[warp] < 0) begin
      fail($sformatf("cycle %0d: result %0d of warp %0d arrived before the warp was accepted", cycle, result_next, warp));
    end
    lane_errors = 0;
    expected_mask = result_word(result_next, 1);
    if (seen_result_mask !== expected_mask) begin
      fail($sformatf("cycle %0d: set %s result %0d warp %0d desc %08h: result_mask expected %08h got %08h",
                     cycle, set_name, result_next, warp, warp_word(warp, 1), expected_mask, seen_result_mask));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] expected;
      logic [31:0] got;
      expected = result_word(result_next, 2 + lane);
      got = seen_result_data[32*lane +: 32];
      if (got !== expected) begin
        if (lane_errors < 4)
          fail($sformatf("cycle %0d: set %s result %0d warp %0d desc %08h lane %0d: expected %08h got %08h",
                         cycle, set_name, result_next, warp, warp_word(warp, 1), lane, expected, got));
        lane_errors++;
      end
    end
    result_next++;
    results_checked++;
  endtask

  // Note the first cycle of a result at the head of the port
  task automatic note_presented();
    int warp;
    int latency;
    if (!seen_result_valid || head_presented || result_next >= result_total)
      return;
    head_presented = 1'b1;
    head_cycle = cycle;
    warp = int'(result_word(result_next, 0));
    if (accept_cycle[warp] < 0)
      return;
    latency = cycle - accept_cycle[warp];
    if (last_stall_cycle < accept_cycle[warp]) begin
      if (latency < STATED_LATENCY)
        fail($sformatf("cycle %0d: warp %0d of set %s: result_valid %0d cycles after the transfer, stated %0d",
                       cycle, warp, set_name, latency, STATED_LATENCY));
      if (isolated[warp] && !desc_fp_chained(warp_word(warp, 1)) && latency != STATED_LATENCY)
        fail($sformatf("cycle %0d: lone warp %0d of set %s: latency %0d cycles, stated %0d",
                       cycle, warp, set_name, latency, STATED_LATENCY));
      latency_samples++;
      if (latency > max_latency) begin
        max_latency = latency;
        max_latency_warp = warp;
      end
      if (latency > STATED_LATENCY && latency_notes < 6) begin
        latency_notes++;
        $display("[%0t] note: set %s warp %0d (%s) transferred in cycle %0d, result_valid in cycle %0d, latency %0d",
                 $time, set_name, warp, describe_desc(warp_word(warp, 1)), accept_cycle[warp], cycle, latency);
      end
      if (check_held_fill_latency && fill_wait[warp] && !desc_fp_chained(warp_word(warp, 1)) &&
          accept_cycle[warp] > last_fp_chain_accept + 8)
        held_fill_latencies++;
      if (check_held_fill_latency && fill_wait[warp] && !desc_fp_chained(warp_word(warp, 1)) &&
          accept_cycle[warp] > last_fp_chain_accept + 8 && latency != STATED_LATENCY)
        fail($sformatf("cycle %0d: held fill warp %0d of set %s: latency %0d cycles, stated %0d",
                       cycle, warp, set_name, latency, STATED_LATENCY));
    end
  endtask

  // Operand driver, one cycle
  task automatic drive_operands();
    logic [31:0] control;
    if (advance_pending) begin
      advance_pending = 1'b0;
      presenting = 1'b0;
      control_loaded = 1'b0;
      present_index++;
    end
    if (!presenting && driver_enable && present_index < stop_index) begin
      control = warp_word(present_index, 0);
      if (!control_loaded) begin
        control_loaded = 1'b1;
        gap_left = int'(control[15:0]);
        if (extra_gap_percent > 0 && random_percent(extra_gap_percent))
          gap_left += 1 + random_below(extra_gap_max);
        if (present_index == gap_warp)
          gap_left = gap_cycles;
        drain_wanted = control[30];
        if (control[31] && marker_kind != MARKER_NONE) begin
          request_core_reset(CORE_RESET_MIN_CYCLES, marker_kind == MARKER_BOTH);
          if (marker_kind == MARKER_BOTH)
            ready_force_low = core_reset_left + CORE_RESET_EXIT_CYCLES + 2;
          gap_left = 0;
          drain_wanted = 1'b0;
          marker_wait = 1'b1;
        end
      end
      // The warp after a reset marker is presented only once the reset holds the core, so that it is
      // never accepted just before the reset and lost.
      if (marker_wait && !core_in_reset_window()) begin
        // wait for the reset
      end
      else if (drain_wanted && !core_drained()) begin
        // wait for earlier warps
      end
      else if (gap_left > 0) begin
        gap_left--;
      end
      else begin
        drain_wanted = 1'b0;
        marker_wait = 1'b0;
        presenting = 1'b1;
        present_start = cycle;
        operand_desc = warp_word(present_index, 1);
        operand_active = warp_word(present_index, 2);
        operand_segment = warp_word(present_index, 3);
        for (int lane = 0; lane < LANES; lane++)
          operand_data[32*lane +: 32] = warp_word(present_index, 4 + lane);
      end
    end
    operand_valid = presenting;
    if (!presenting && !hold_idle_inputs) begin
      operand_desc = random_word();
      operand_active = random_word();
      operand_segment = random_word();
      operand_data[31:0] = random_word();
    end
  endtask

  // Bench cycle, at the falling edge of clk
  task automatic core_cycle();
    bit result_transfer;
    bit operand_transfer;
    cycle++;

    // Sample the outputs
    seen_operand_ready = operand_ready;
    seen_result_valid = result_valid;
    seen_result_data = result_data;
    seen_result_mask = result_mask;
    ready_q = result_ready;
    stall_now = seen_result_valid && !ready_q;

    // Check the outputs held by reset
    if (core_in_reset_window()) begin
      if (seen_operand_ready)
        fail($sformatf("cycle %0d: operand_ready high while the core is in reset", cycle));
      if (seen_result_valid)
        fail($sformatf("cycle %0d: result_valid high while the core is in reset", cycle));
    end

    // Check result hold
    if (last_result_valid && !last_result_transfer && !core_near_reset()) begin
      if (!seen_result_valid)
        fail($sformatf("cycle %0d: result_valid fell before its transfer", cycle));
      else if (seen_result_data !== last_result_data || seen_result_mask !== last_result_mask)
        fail($sformatf("cycle %0d: result_data or result_mask changed before the transfer", cycle));
    end

    // Check that an empty result port keeps its last value
    if (!seen_result_valid && !core_near_reset() && cycle > core_rise_cycle + 40 &&
        (seen_result_data !== last_result_data || seen_result_mask !== last_result_mask))
      fail($sformatf("cycle %0d: result_data or result_mask changed while result_valid is 0", cycle));

    // Result transfer at the next edge
    note_presented();
    result_transfer = seen_result_valid && ready_q && !core_in_reset_window();
    if (result_transfer) begin
      check_result_transfer();
      head_presented = 1'b0;
    end

    // Working cycles and stalls
    if (stall_now) begin
      last_stall_cycle = cycle;
      stall_cycles++;
      cover_stall();
    end
    else begin
      working_count++;
      quiet_working++;
    end

    // Check operand_ready against the accept rules
    if (last_operand_transfer && seen_operand_ready)
      fail($sformatf("cycle %0d: operand_ready high in the cycle after an accept", cycle));
    if (check_ready_origin && seen_operand_ready && !last_presented && !core_near_reset())
      fail($sformatf("cycle %0d: operand_ready rose with no warp presented in the cycle before", cycle));

    // Drive the reset pins and the operands
    core_reset_cycle();
    drive_operands();

    // Operand transfer at the next edge
    operand_transfer = operand_valid && seen_operand_ready;
    if (operand_transfer) begin
      if (core_in_reset_window())
        fail($sformatf("cycle %0d: warp %0d accepted while the core is in reset", cycle, present_index));
      if (hold_active(clk_edge_count + 1))
        fail($sformatf("cycle %0d: warp %0d accepted at the %0d-th clk edge after accept_hold was written",
                       cycle, present_index, clk_edge_count + 1 - hold_from_edge + HOLD_LAST_TRANSFER_EDGE + 1));
      if (expect_accept_cycle >= 0 && cycle != expect_accept_cycle)
        fail($sformatf("cycle %0d: first warp after reset accepted %0d cycles after rst_n rose, expected %0d",
                       cycle, cycle - core_rise_cycle, CORE_RESET_EXIT_CYCLES));
      expect_accept_cycle = -1;
      isolated[present_index] = quiet_working >= 40;
      accept_cycle[present_index] = cycle;
      accept_working[present_index] = working_count;
      accepted_count++;
      warp_count_expected++;
      last_accept_cycle = cycle;
      quiet_working = 0;
      advance_pending = 1'b1;
    end
    else if (expect_release_accept && clk_edge_count + 1 == hold_release_edge) begin
      fail($sformatf("cycle %0d: warp %0d not accepted at clk edge %0d after accept_hold was cleared",
                     cycle, present_index, HOLD_LAST_TRANSFER_EDGE + 1));
    end
    else if (expect_accept_cycle >= 0 && cycle >= expect_accept_cycle) begin
      fail($sformatf("cycle %0d: warp %0d not accepted in the first cycle after reset", cycle, present_index));
      expect_accept_cycle = -1;
    end
    // Note fills held back by an earlier spill or flush
    // A chained FP32 pass can keep both warp registers busy, so a wait near one is not counted as a hold.
    if (presenting && last_presented && !last_operand_transfer && !operand_transfer && !core_near_reset() &&
        !mode_model[1] && !hold_active(clk_edge_count) && desc_fill(operand_desc) && !fill_wait[present_index] &&
        cycle > last_fp_chain_accept + 12) begin
      int entry;
      entry = int'(operand_desc[20:13]);
      fill_wait[present_index] = 1'b1;
      held_fills++;
      if (check_fill_distance && last_spill_working[entry] >= 0 &&
          working_count - last_spill_working[entry] >= FILL_HOLD_DISTANCE + last_spill_slack[entry])
        fail($sformatf("cycle %0d: fill warp %0d of entry %0d held %0d working cycles after the spill of that entry",
                       cycle, present_index, entry, working_count - last_spill_working[entry]));
    end
    if (operand_transfer && check_fill_distance && desc_fill(operand_desc) && fill_wait[present_index] &&
        last_stall_cycle < present_start && cycle - present_start - 1 > FILL_HOLD_LONGEST)
      fail($sformatf("cycle %0d: fill warp %0d waited %0d cycles for its transfer without stalls, longest stated %0d",
                     cycle, present_index, cycle - present_start - 1, FILL_HOLD_LONGEST));
    // The issue rules may delay a spill's last beat by up to four working cycles behind other work.
    if (operand_transfer && desc_spill(operand_desc)) begin
      last_spill_working[operand_desc[20:13]] = working_count;
      last_spill_slack[operand_desc[20:13]] = (isolated[present_index] && !desc_fp_chained(operand_desc)) ? 0 : 4;
    end
    if (operand_transfer && desc_fp_chained(operand_desc))
      last_fp_chain_accept = cycle;

    record_core_state(operand_transfer, desc_reserved_code(operand_desc));

    // Watch for a hang
    if ((presenting || results_owed_below(stop_index)) && !result_transfer && !operand_transfer &&
        !mode_model[1] && !hold_active(clk_edge_count) && ready_mode != READY_LOW && !core_near_reset()) begin
      stuck_cycles++;
      if (stuck_cycles == 2000) begin
        fail($sformatf("cycle %0d: no transfer for 2000 cycles (warp %0d %s, result %0d owed)",
                       cycle, present_index, presenting ? "presented" : "next", result_next));
        finish_run();
      end
    end
    else begin
      stuck_cycles = 0;
    end

    // Drive result_ready for the next edge
    result_ready = next_result_ready();

    last_result_valid = seen_result_valid;
    last_result_transfer = result_transfer;
    last_operand_transfer = operand_transfer;
    last_result_data = seen_result_data;
    last_result_mask = seen_result_mask;
    last_presented = operand_valid;
  endtask

  always @(negedge clk)
    if (engine_on && !run_finished)
      core_cycle();

  // Wait for a number of clk cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Present warps of the loaded set and wait until they are done
  task automatic run_warps(input int first, input int last);
    present_index = first;
    stop_index = last;
    control_loaded = 1'b0;
    driver_enable = 1'b1;
    @(posedge clk);
    while (!(present_index >= stop_index && core_drained()) && !run_finished)
      @(posedge clk);
    driver_enable = 1'b0;
  endtask

  // Wait until every presented warp is done
  task automatic wait_drained();
    @(posedge clk);
    while (!core_drained() && !run_finished)
      @(posedge clk);
  endtask

  // Apply a core reset and wait for its end
  task automatic core_reset(input int cycles, input bit with_ring);
    request_core_reset(cycles, with_ring);
    @(posedge clk);
    while ((core_reset_left > 0 || core_reset_asserted || cycle < core_rise_cycle + CORE_RESET_EXIT_CYCLES) &&
           !run_finished)
      @(posedge clk);
  endtask

  // Load a set, reset the core and run it whole
  task automatic run_set(input string name);
    load_set(name);
    reset_accounting();
    core_reset(CORE_RESET_MIN_CYCLES, 1'b0);
    run_warps(0, warp_total);
    check_set_complete();
  endtask

  // Check that every owed result came
  task automatic check_set_complete();
    if (result_next != result_total)
      fail($sformatf("set %s: %0d of %0d results transferred", set_name, result_next, result_total));
    $display("[%0t] set %s done: %0d warps accepted, %0d results checked, %0d stall cycles",
             $time, set_name, accepted_count, results_checked, stall_cycles);
  endtask

  // Print the stall positions covered
  task automatic report_stall_cover(input bit required);
    string names [CLASSES];
    names[CLASS_FILL] = "fill";
    names[CLASS_SPILL] = "spill";
    names[CLASS_FP_CHAIN] = "fp32 chain";
    names[CLASS_TOTAL] = "total";
    names[CLASS_ANY] = "any";
    for (int c = 0; c < CLASSES; c++) begin
      string line;
      int missing;
      line = "";
      missing = 0;
      for (int a = 0; a < COVER_AGES; a++) begin
        line = {line, (stall_cover[c][a] > 0) ? "x" : "."};
        if (stall_cover[c][a] == 0 && a >= 1 && a <= 24)
          missing++;
      end
      $display("stall positions %-10s %s", names[c], line);
      if (required && missing > 0)
        fail($sformatf("stall positions: %0d of working cycles 1 to 24 after accept never stalled for %s warps",
                       missing, names[c]));
    end
  endtask
