// Operand staging

module rsu_staging
  import rsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     reset_ahead,
  input  logic                     reset_pin_n, // raw pin, checks only
  input  logic                     stall,
  input  logic                     clock_gate_force,
  input  logic                     scan_en,
  input  logic                     accept_hold,
  input  logic                     error_clear,

  input  logic                     operand_valid,
  output logic                     operand_ready,
  input  logic [32*WARP_LANES-1:0] operand_data,
  input  logic [WARP_LANES-1:0]    operand_active,
  input  logic [WARP_LANES-1:0]    operand_segment,
  input  logic [31:0]              operand_desc,

  input  logic                     result_ready,
  input  logic                     result_load,
  input  logic                     spill_write,

  output logic                     read_valid,
  output logic                     read_valid_next,
  output logic                     read_slot,
  output logic [7:0]               read_entry,

  output logic                     beat_valid,
  output logic                     beat_slot,
  output logic                     beat_index,
  output logic [1:0]               beat_kind,
  output logic [1:0]               beat_format,
  output logic [2:0]               beat_function,
  output logic                     beat_fill,
  output logic [1:0]               beat_chain,
  output logic                     beat_first,
  output logic                     beat_keep_total,
  output logic                     beat_spill,
  output logic [7:0]               beat_entry,
  output logic [32*BEAT_LANES-1:0] beat_data,
  output logic [BEAT_LANES-1:0]    beat_active,
  output logic [BEAT_LANES-1:0]    beat_segment,
  output logic [BEAT_LANES-1:0]    beat_mask,

  output logic [TILES-1:0]         bank_slot,
  output logic [TILES-1:0]         bank_index,
  output logic [TILES-1:0]         bank_from_read,

  output logic                     format_error,
  output logic [15:0]              warp_count,
  output logic                     busy
);

  localparam int SLOTS = 2;

  // Descriptor at the pins
  logic [1:0]            desc_kind;
  logic                  desc_flush;
  logic                  desc_reserved;
  logic [1:0]            desc_format;
  logic [2:0]            desc_function;
  logic                  desc_fill;
  logic                  desc_spill;
  logic                  desc_keep_total;
  logic [7:0]            desc_entry;
  logic [WARP_LANES-1:0] desc_mask;

  // Slot state
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_beat;
  logic             older_slot;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_flush;
  logic [SLOTS-1:0] slot_first;
  logic [SLOTS-1:0] slot_spill;
  logic [SLOTS-1:0] slot_slow;
  logic [SLOTS-1:0] slot_float;
  logic [1:0]       slot_chain [SLOTS];

  // Issue
  logic [SLOTS-1:0] eligible;
  logic             issue;
  logic             issue_now;
  logic             pick;
  logic             pick_beat;
  logic             pick_slow;
  logic             pick_spill;
  logic [1:0]       pick_chain;
  logic [CHAINS-1:0] pending;
  logic [CHAINS-1:0] pending_next;
  logic             spill_issued;

  // Issue of the next cycle
  logic [SLOTS-1:0]  valid_ahead;
  logic [SLOTS-1:0]  beat_ahead;
  logic [CHAINS-1:0] pending_ahead;
  logic              spill_ahead;
  logic [SLOTS-1:0]  eligible_ahead;
  logic              pick_ahead;
  logic              stall_ahead;
  logic              slot_frees_ahead;
  logic [SLOTS-1:0]  issues_ahead;
  logic [SLOTS-1:0]  wait_first;
  logic [SLOTS-1:0]  wait_carry;
  logic [SLOTS-1:0]  chain_waiting;
  logic              chain_hold;

  // Accept
  logic accept;
  logic target;
  logic slot_free_next;
  logic fill_hold;
  logic list_match;
  logic ready_next;
  logic operand_ready_q;
  logic read_valid_q;
  logic read_slot_q;
  logic [7:0] read_entry_q;
  logic format_error_q;
  logic [15:0] warp_count_q;

  // Beat register
  logic                     beat_valid_q;
  logic                     beat_clk;
  logic                     beat_slot_q;
  logic                     beat_index_q;
  logic [1:0]               beat_kind_q;
  logic [1:0]               beat_format_q;
  logic [2:0]               beat_function_q;
  logic                     beat_fill_q;
  logic [1:0]               beat_chain_q;
  logic                     beat_first_q;
  logic                     beat_keep_total_q;
  logic                     beat_spill_q;
  logic [7:0]               beat_entry_q;
  logic [32*BEAT_LANES-1:0] beat_data_q;
  logic [BEAT_LANES-1:0]    beat_active_q;
  logic [BEAT_LANES-1:0]    beat_segment_q;
  logic [BEAT_LANES-1:0]    beat_mask_q;
  logic [TILES-1:0]         bank_slot_q;
  logic [TILES-1:0]         bank_index_q;
  logic [TILES-1:0]         bank_from_read_q;
  logic                     pick_from_read;

  // Picked warp fields
  logic [32*WARP_LANES-1:0] pick_data;
  logic [WARP_LANES-1:0]    pick_active;
  logic [WARP_LANES-1:0]    pick_segment;
  logic [WARP_LANES-1:0]    pick_mask;
  logic [1:0]               pick_kind;
  logic [1:0]               pick_format;
  logic [2:0]               pick_function;
  logic                     pick_fill;
  logic                     pick_first;
  logic                     pick_keep_total;
  logic [7:0]               pick_entry;

  // Decode the presented descriptor
  assign desc_kind = operand_desc[DESC_KIND_LSB +: 2];
  assign desc_flush = desc_kind == KIND_FLUSH;
  assign desc_reserved = operand_desc[DESC_FORMAT_LSB +: 2] == 2'd3 || operand_desc[DESC_FUNCTION_LSB +: 3] > FUNCTION_XOR;

  // Run a reserved format or function as u32 add, and a flush as u32 add too
  assign desc_format = (desc_reserved || desc_flush) ? FORMAT_U32 : operand_desc[DESC_FORMAT_LSB +: 2];
  assign desc_function = (desc_reserved || desc_flush) ? FUNCTION_ADD : operand_desc[DESC_FUNCTION_LSB +: 3];
  assign desc_fill = operand_desc[DESC_FILL] && !desc_flush;
  assign desc_spill = operand_desc[DESC_SPILL] || desc_flush;
  assign desc_keep_total = operand_desc[DESC_TOTAL] && !desc_flush;
  assign desc_entry = operand_desc[DESC_ENTRY_LSB +: 8];

  // Mark the last lane of each segment for a reduce
  assign desc_mask = (desc_kind == KIND_REDUCE) ? {1'b1, operand_segment[WARP_LANES-1:1]} : operand_active;

  // Accept into a free slot, or into the slot whose last beat issues at this edge
  assign accept = operand_valid && operand_ready_q;
  assign target = !slot_valid[0] ? 1'b0 : (!slot_valid[1] ? 1'b1 : pick);
  assign slot_load[0] = accept && !target;
  assign slot_load[1] = accept && target;

  // Warp registers. Their gates leave out the force, because a warp waits here
  // for many cycles and the registers have no hold path.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                     gated_clk;
    logic [32*WARP_LANES-1:0] data_q;
    logic [WARP_LANES-1:0]    active_q;
    logic [WARP_LANES-1:0]    segment_q;
    logic [WARP_LANES-1:0]    mask_q;
    logic [1:0]               kind_q;
    logic [1:0]               format_q;
    logic [2:0]               function_q;
    logic [1:0]               chain_q;
    logic                     first_q;
    logic                     fill_q;
    logic                     spill_q;
    logic                     keep_total_q;
    logic [7:0]               entry_q;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= operand_data;
      active_q <= operand_active;
      segment_q <= operand_segment;
      mask_q <= desc_mask;
      kind_q <= desc_kind;
      format_q <= desc_format;
      function_q <= desc_function;
      chain_q <= operand_desc[DESC_CHAIN_LSB +: 2];
      first_q <= operand_desc[DESC_FIRST];
      fill_q <= desc_fill;
      spill_q <= desc_spill;
      keep_total_q <= desc_keep_total;
      entry_q <= desc_entry;
    end

    assign slot_flush[s] = kind_q == KIND_FLUSH;
    assign slot_first[s] = first_q;
    assign slot_spill[s] = spill_q;
    assign slot_chain[s] = chain_q;

    // A first beat with first set passes its total through in one cycle
    assign slot_float[s] = !slot_flush[s] && is_float_arith(format_q, function_q);
    assign slot_slow[s] = slot_float[s] && !(!slot_beat[s] && first_q);
  end

  // Check the issue rules for the next beat of each slot
  function automatic logic [SLOTS-1:0] eligible_slots(input logic [SLOTS-1:0] valid, input logic [SLOTS-1:0] beat,
                                                      input logic [CHAINS-1:0] chain_pending, input logic write_recent);
    logic [SLOTS-1:0] result;
    logic other_older;
    logic reads_carry;
    for (int s = 0; s < SLOTS; s++) begin
      other_older = valid[1-s] && older_slot == 1'(1-s);
      reads_carry = !slot_flush[s] && (beat[s] || !slot_first[s]);
      result[s] = valid[s];

      // Keep last beats in accept order
      if (beat[s] && other_older) begin
        result[s] = 1'b0;
      end

      // Start a pass after the older pass of its chain
      if (!beat[s] && !slot_flush[s] && other_older && !slot_flush[1-s] && slot_chain[1-s] == slot_chain[s]) begin
        result[s] = 1'b0;
      end

      // Wait out a carry still in the floating-point unit
      if (reads_carry && chain_pending[slot_chain[s]]) begin
        result[s] = 1'b0;
      end

      // Keep scratchpad writes two working cycles apart
      if (beat[s] && slot_spill[s] && write_recent) begin
        result[s] = 1'b0;
      end

      // Start a flush after every older warp
      if (!beat[s] && slot_flush[s] && other_older) begin
        result[s] = 1'b0;
      end
    end
    return result;
  endfunction

  assign eligible = eligible_slots(slot_valid, slot_beat, pending, spill_issued);

  // Give the older warp priority
  assign issue = |eligible;
  assign issue_now = issue && !stall;
  assign pick = (eligible[0] && eligible[1]) ? older_slot : eligible[1];
  assign pick_beat = slot_beat[pick];
  assign pick_slow = slot_slow[pick];
  assign pick_spill = slot_spill[pick];
  assign pick_chain = slot_chain[pick];

  // Select the picked warp
  assign pick_data = pick ? g_slot[1].data_q : g_slot[0].data_q;
  assign pick_active = pick ? g_slot[1].active_q : g_slot[0].active_q;
  assign pick_segment = pick ? g_slot[1].segment_q : g_slot[0].segment_q;
  assign pick_mask = pick ? g_slot[1].mask_q : g_slot[0].mask_q;
  assign pick_kind = pick ? g_slot[1].kind_q : g_slot[0].kind_q;
  assign pick_format = pick ? g_slot[1].format_q : g_slot[0].format_q;
  assign pick_function = pick ? g_slot[1].function_q : g_slot[0].function_q;
  assign pick_fill = pick ? g_slot[1].fill_q : g_slot[0].fill_q;
  assign pick_first = pick ? g_slot[1].first_q : g_slot[0].first_q;
  assign pick_keep_total = pick ? g_slot[1].keep_total_q : g_slot[0].keep_total_q;
  assign pick_entry = pick ? g_slot[1].entry_q : g_slot[0].entry_q;

  // Track slots
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_beat <= '0;
      older_slot <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_load[s]) begin
          slot_valid[s] <= 1'b1;
          slot_beat[s] <= 1'b0;
        end else if (issue_now && pick == 1'(s)) begin
          if (pick_beat) begin
            slot_valid[s] <= 1'b0;
          end else begin
            slot_beat[s] <= 1'b1;
          end
        end
      end
      if (accept) begin
        older_slot <= !target;
      end
    end
  end

  // Mark a chain for one working cycle after a two-cycle update
  always_comb begin
    pending_next = '0;
    if (issue && pick_slow) begin
      pending_next[pick_chain] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      spill_issued <= 1'b0;
    end else if (!stall) begin
      pending <= pending_next;
      spill_issued <= issue && pick_beat && pick_spill;
    end
  end

  // Beat register valid
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end else if (!stall) begin
      beat_valid_q <= issue;
    end
  end

  // Beat register. Each bank gets its own copy of the fill selects, because
  // each select drives the 64-bit fill multiplexer of every bank.
  assign pick_from_read = read_valid_q && read_slot_q == pick && !pick_beat;

  rsu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((!stall && (issue || clock_gate_force)) || reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_slot_q <= pick;
    beat_index_q <= pick_beat;
    beat_kind_q <= pick_kind;
    beat_format_q <= pick_format;
    beat_function_q <= pick_function;
    beat_fill_q <= pick_fill;
    beat_chain_q <= pick_chain;
    beat_first_q <= pick_first;
    beat_keep_total_q <= pick_keep_total;
    beat_spill_q <= pick_spill;
    beat_entry_q <= pick_entry;
    beat_data_q <= pick_beat ? pick_data[32*WARP_LANES-1:32*BEAT_LANES] : pick_data[32*BEAT_LANES-1:0];
    beat_active_q <= pick_beat ? pick_active[WARP_LANES-1:BEAT_LANES] : pick_active[BEAT_LANES-1:0];
    beat_segment_q <= pick_beat ? pick_segment[WARP_LANES-1:BEAT_LANES] : pick_segment[BEAT_LANES-1:0];
    beat_mask_q <= pick_beat ? pick_mask[WARP_LANES-1:BEAT_LANES] : pick_mask[BEAT_LANES-1:0];
    bank_slot_q <= {TILES{pick}};
    bank_index_q <= {TILES{pick_beat}};
    bank_from_read_q <= {TILES{pick_from_read}};
  end

  // Hold a fill behind every older spill or flush of its entry that has not written
  rsu_spill_list u_spill_list (
    .clk         (clk),
    .reset       (reset),
    .reset_pin_n (reset_pin_n),
    .push        (accept && desc_spill),
    .push_entry  (desc_entry),
    .pop         (spill_write && !stall),
    .check_entry (desc_entry),
    .match       (list_match)
  );

  assign fill_hold = desc_fill && list_match;

  // Repeat the issue for the state after this edge. The result_ready pin gives
  // the stall of the next cycle, because the ready copies sample it at this edge.
  always_comb begin
    valid_ahead = slot_valid;
    beat_ahead = slot_beat;
    if (issue_now) begin
      if (pick_beat) begin
        valid_ahead[pick] = 1'b0;
      end else begin
        beat_ahead[pick] = 1'b1;
      end
    end
  end

  assign pending_ahead = stall ? pending : pending_next;
  assign spill_ahead = stall ? spill_issued : issue && pick_beat && pick_spill;
  assign eligible_ahead = eligible_slots(valid_ahead, beat_ahead, pending_ahead, spill_ahead);
  assign pick_ahead = (eligible_ahead[0] && eligible_ahead[1]) ? older_slot : eligible_ahead[1];
  assign stall_ahead = (stall || result_load) && !result_ready;
  assign slot_frees_ahead = (|eligible_ahead) && beat_ahead[pick_ahead] && !stall_ahead;

  // Hold a warp behind an older pass of its chain that stays in its slot past
  // the next edge: a warp that reads the carry of an FP32 pass until that pass
  // issues its last beat, any other until the pass issues its first beat.
  // Waiting longer in the slot would add to the latency from accept.
  // The pins enter last, so both cases are worked out from registered state first.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      issues_ahead[s] = (|eligible_ahead) && pick_ahead == 1'(s) && !stall_ahead;
      wait_first[s] = valid_ahead[s] && !slot_flush[s] && !beat_ahead[s] && !issues_ahead[s];
      wait_carry[s] = valid_ahead[s] && !slot_flush[s] && (slot_float[s] ? !(issues_ahead[s] && beat_ahead[s]) : !beat_ahead[s] && !issues_ahead[s]);
      chain_waiting[s] = slot_chain[s] == operand_desc[DESC_CHAIN_LSB +: 2] && (operand_desc[DESC_FIRST] ? wait_first[s] : wait_carry[s]);
    end
  end

  assign chain_hold = !desc_flush && |chain_waiting;

  // Raise ready only for a presented warp that has a slot at the next edge
  assign slot_free_next = !slot_valid[0] || !slot_valid[1] || (issue_now && pick_beat) || slot_frees_ahead;
  assign ready_next = !reset_ahead && !accept_hold && slot_free_next && operand_valid && !operand_ready_q && !fill_hold && !chain_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_ready_q <= 1'b0;
    end else begin
      operand_ready_q <= ready_next;
    end
  end

  // Read request for the cycle after accept
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= accept && desc_fill;
    end
  end

  assign read_valid_next = !reset && accept && desc_fill;

  always_ff @(posedge clk) begin
    if (accept) begin
      read_slot_q <= target;
      read_entry_q <= desc_entry;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (reset) begin
      format_error_q <= 1'b0;
    end else if (accept && desc_reserved && !desc_flush) begin
      format_error_q <= 1'b1;
    end else if (error_clear) begin
      format_error_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      warp_count_q <= '0;
    end else if (accept) begin
      warp_count_q <= warp_count_q + 16'd1;
    end
  end

  assign operand_ready = operand_ready_q;
  assign read_valid = read_valid_q;
  assign read_slot = read_slot_q;
  assign read_entry = read_entry_q;
  assign beat_valid = beat_valid_q;
  assign beat_slot = beat_slot_q;
  assign beat_index = beat_index_q;
  assign beat_kind = beat_kind_q;
  assign beat_format = beat_format_q;
  assign beat_function = beat_function_q;
  assign beat_fill = beat_fill_q;
  assign beat_chain = beat_chain_q;
  assign beat_first = beat_first_q;
  assign beat_keep_total = beat_keep_total_q;
  assign beat_spill = beat_spill_q;
  assign beat_entry = beat_entry_q;
  assign beat_data = beat_data_q;
  assign beat_active = beat_active_q;
  assign beat_segment = beat_segment_q;
  assign beat_mask = beat_mask_q;
  assign bank_slot = bank_slot_q;
  assign bank_index = bank_index_q;
  assign bank_from_read = bank_from_read_q;
  assign format_error = format_error_q;
  assign warp_count = warp_count_q;
  assign busy = |slot_valid || beat_valid_q;

  staging_accept_free_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pin_n !== 1'b1) accept |-> !(slot_valid[0] && slot_valid[1]) || (issue_now && pick_beat));

endmodule
