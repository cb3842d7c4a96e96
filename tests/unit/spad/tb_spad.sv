// Scratchpad SRAM clock gate cases

module tb_spad;

  import rsu_pkg::*;

  localparam int BANKS = TILES;
  localparam int RESET_CYCLES = 24;

  logic                     clk = 1'b0;
  logic                     ring_clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     ring_rst_n = 1'b0;
  logic                     operand_valid = 1'b0;
  logic                     operand_ready;
  logic [32*WARP_LANES-1:0] operand_data = '0;
  logic [WARP_LANES-1:0]    operand_active = '0;
  logic [WARP_LANES-1:0]    operand_segment = '0;
  logic [31:0]              operand_desc = '0;
  logic                     result_valid;
  logic                     result_ready = 1'b1;
  logic [32*WARP_LANES-1:0] result_data;
  logic [WARP_LANES-1:0]    result_mask;
  logic                     ring_out_valid;
  logic [7:0]               ring_out_data;
  logic [19:0]              scan_out;

  always #0.5 clk = !clk;
  always #2 ring_clk = !ring_clk;

  colugo_rsu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .operand_valid   (operand_valid),
    .operand_ready   (operand_ready),
    .operand_data    (operand_data),
    .operand_active  (operand_active),
    .operand_segment (operand_segment),
    .operand_desc    (operand_desc),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .result_mask     (result_mask),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'h00),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (20'h0),
    .scan_out        (scan_out)
  );

  // Bad inputs for the checks' own test, one per run
  // held_term_missing gives bank 3 an enable register of the next read, the tag stage before the output
  // stage and a stalled last beat only, which misses a held write and a last beat that goes ahead.
  // stall_term_missing gives bank 2 the full enable without the output stage's last beat, which misses a
  // last beat that stalls and then goes ahead.
  string bad_input = "";
  logic  held_missing_q = 1'b0;
  logic  stall_missing_q = 1'b0;

  always @(posedge clk) begin
    held_missing_q <= dut.u_bank3.read_valid_next || dut.u_bank3.spill_last_next ||
                      (dut.u_bank3.out_valid && dut.u_bank3.out_last && dut.u_bank3.out_spill && dut.u_bank3.stall);
    stall_missing_q <= dut.u_bank2.reset || dut.u_bank2.read_valid_next || dut.u_bank2.spill_last_next ||
                       dut.u_bank2.write_meets_read;
  end

  initial begin
    void'($value$plusargs("bad=%s", bad_input));
    case (bad_input)
      "": ;
      "held_term_missing", "stall_term_missing": $display("bad input: %s", bad_input);
      "access_in_reset": begin
        // Wait for the reset to open the gate, so that only the rule for the reset is broken
        $display("bad input: %s", bad_input);
        wait (dut.u_bank6.reset === 1'b1);
        repeat (3) @(negedge clk);
        force dut.u_bank6.sram_enable = 1'b1;
      end
      default: $fatal(1, "unknown bad input %s", bad_input);
    endcase
  end

  // Force again at each change, because the simulator lets a forced expression lag its operands by a cycle
  always @(held_missing_q) begin
    if (bad_input == "held_term_missing")
      force dut.u_bank3.sram_gate_enable = held_missing_q;
  end

  always @(stall_missing_q or dut.u_bank2.held_valid_q) begin
    if (bad_input == "stall_term_missing")
      force dut.u_bank2.sram_gate_enable = stall_missing_q || dut.u_bank2.held_valid_q;
  end

  longint edge_count = 0;
  int     errors = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Reference state: scratchpad entries, their known flags and the chain contexts
  logic [32*WARP_LANES-1:0] scratch [ENTRIES];
  bit                       scratch_known [ENTRIES];
  logic                     context_empty [CHAINS];
  logic [31:0]              context_value [CHAINS];

  // Expected result transfers
  string                    expect_name [$];
  bit                       expect_checked [$];
  logic [32*WARP_LANES-1:0] expect_data [$];
  logic [WARP_LANES-1:0]    expect_mask [$];
  int                       transfers = 0;
  logic [32*WARP_LANES-1:0] unchecked_data;

  // Integer-valued FP32, so that every combining order gives the same sum
  function automatic int from_f32(logic [31:0] bits);
    int exponent;
    int magnitude;
    if (bits[30:0] == 31'h0)
      return 0;
    exponent = int'(bits[30:23]) - 127;
    magnitude = int'({1'b1, bits[22:0]}) >>> (23 - exponent);
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] to_f32(int value);
    int magnitude;
    int top;
    logic [31:0] shifted;
    if (value == 0)
      return 32'h0;
    magnitude = value < 0 ? -value : value;
    top = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++)
      if (magnitude[bit_index])
        top = bit_index;
    shifted = 32'(magnitude) << (23 - top);
    return {value < 0, 8'(top + 127), shifted[22:0]};
  endfunction

  function automatic logic [31:0] operate(logic [1:0] format, logic [2:0] func, logic [31:0] a, logic [31:0] b);
    case (func)
      FUNCTION_ADD: return format == FORMAT_F32 ? to_f32(from_f32(a) + from_f32(b)) : a + b;
      FUNCTION_OR: return a | b;
      default: begin
        $fatal(1, "the reference here has add and or only");
        return '0;
      end
    endcase
  endfunction

  function automatic logic [33:0] combine(logic [1:0] format, logic [2:0] func, logic [33:0] a, logic [33:0] b);
    logic [33:0] element;
    element[33] = a[33] | b[33];
    if (b[33]) element[32:0] = b[32:0];
    else if (b[32]) element[32:0] = a[32:0];
    else if (a[32]) element[32:0] = b[32:0];
    else element[32:0] = {1'b0, operate(format, func, a[31:0], b[31:0])};
    return element;
  endfunction

  function automatic logic [31:0] describe(logic [1:0] kind, logic [1:0] format, logic [2:0] func, logic [1:0] chain,
                                           logic first, logic fill, logic spill, logic [7:0] entry);
    return {11'h0, entry, 1'b0, spill, fill, first, chain, func, format, kind};
  endfunction

  // Run a pass through the reference at its transfer, in transfer order
  // A fill of an entry that the reference does not know leaves its result unchecked.
  function automatic void reference(string name, logic [31:0] desc, logic [WARP_LANES-1:0] active,
                                    logic [WARP_LANES-1:0] segment, logic [32*WARP_LANES-1:0] data);
    logic [1:0] kind;
    logic [1:0] format;
    logic [2:0] func;
    logic [1:0] chain;
    logic [7:0] entry;
    logic [32*WARP_LANES-1:0] lanes;
    logic [32*WARP_LANES-1:0] values;
    logic [33:0] running;
    logic [33:0] shown;
    bit known;
    kind = desc[1:0];
    format = desc[3:2];
    func = desc[6:4];
    chain = desc[8:7];
    entry = desc[20:13];
    known = !desc[DESC_FILL] || scratch_known[entry];
    lanes = desc[DESC_FILL] ? scratch[entry] : data;
    running = desc[DESC_FIRST] ? {2'b01, 32'h0} : {1'b0, context_empty[chain], context_value[chain]};
    for (int l = 0; l < WARP_LANES; l++) begin
      running = combine(format, func, running, {segment[l], !active[l], lanes[32*l +: 32]});
      shown = running;
      values[32*l +: 32] = shown[32] ? identity(format, func) : shown[31:0];
    end
    if (kind != KIND_INCLUSIVE)
      $fatal(1, "the reference here has inclusive scans only");
    context_empty[chain] = running[32];
    context_value[chain] = running[32] ? identity(format, func) : running[31:0];
    if (desc[DESC_SPILL]) begin
      scratch[entry] = values;
      scratch_known[entry] = known;
    end else begin
      expect_name.push_back(known ? name : {name, " (unchecked)"});
      expect_checked.push_back(known);
      expect_data.push_back(values);
      expect_mask.push_back(active);
    end
  endfunction

  // Drive the ports just after the falling edge, away from the rising edge
  task automatic step();
    @(negedge clk);
    #0.1;
  endtask

  task automatic wait_edge(longint edge_number);
    while (edge_count < edge_number)
      step();
  endtask

  // Present a warp and wait for its transfer; the transfer edge is returned
  task automatic present(input string name, input logic [31:0] desc, input logic [WARP_LANES-1:0] active,
                         input logic [WARP_LANES-1:0] segment, input logic [32*WARP_LANES-1:0] data,
                         output longint accept);
    operand_valid = 1'b1;
    operand_desc = desc;
    operand_active = active;
    operand_segment = segment;
    operand_data = data;
    while (operand_ready !== 1'b1)
      step();
    accept = edge_count + 1;
    reference(name, desc, active, segment, data);
    step();
    operand_valid = 1'b0;
  endtask

  function automatic logic [32*WARP_LANES-1:0] ramp(int start, int stride);
    logic [32*WARP_LANES-1:0] data;
    for (int l = 0; l < WARP_LANES; l++)
      data[32*l +: 32] = 32'(start + stride * l);
    return data;
  endfunction

  function automatic logic [32*WARP_LANES-1:0] float_ramp(int start, int stride);
    logic [32*WARP_LANES-1:0] data;
    for (int l = 0; l < WARP_LANES; l++)
      data[32*l +: 32] = to_f32(start + stride * l);
    return data;
  endfunction

  // Spill prefix sums of a ramp into an entry
  task automatic spill(input logic [7:0] entry, input int seed, output longint accept);
    present($sformatf("spill %0d", entry), describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, 2'd0, 1'b1, 1'b0, 1'b1, entry),
            '1, '0, ramp(seed * 977 + 13, seed + 1), accept);
  endtask

  // Read an entry back with one segment per lane, so that every result lane is the stored lane
  task automatic readback(input logic [7:0] entry, input logic [1:0] chain, output longint accept);
    present($sformatf("readback of entry %0d", entry), describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_OR, chain, 1'b1, 1'b1, 1'b0, entry),
            '1, '1, '0, accept);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expect_name.size() != 0 && waited < 500) begin
      step();
      waited++;
    end
    if (expect_name.size() != 0) begin
      $display("FAIL %0d results never came, first: %s", expect_name.size(), expect_name[0]);
      errors++;
      expect_name.delete();
      expect_checked.delete();
      expect_data.delete();
      expect_mask.delete();
    end
    repeat (30) step();
  endtask

  // Check every transfer. At the falling edge result_ready still holds what the last rising edge sampled.
  always @(negedge clk) begin
    if (rst_n && result_valid === 1'b1 && result_ready === 1'b1) begin
      if (expect_name.size() == 0) begin
        $display("FAIL unexpected result transfer at edge %0d", edge_count + 1);
        errors++;
      end else begin
        if (!expect_checked[0]) begin
          unchecked_data = result_data;
        end else if (result_data !== expect_data[0] || result_mask !== expect_mask[0]) begin
          $display("FAIL %s: result differs at edge %0d", expect_name[0], edge_count + 1);
          for (int l = 0; l < WARP_LANES; l++)
            if (result_data[32*l +: 32] !== expect_data[0][32*l +: 32])
              $display("  lane %0d: %h, expected %h", l, result_data[32*l +: 32], expect_data[0][32*l +: 32]);
          errors++;
        end else if ($test$plusargs("debug")) begin
          $display("  result %s at edge %0d", expect_name[0], edge_count + 1);
        end
        void'(expect_name.pop_front());
        void'(expect_checked.pop_front());
        void'(expect_data.pop_front());
        void'(expect_mask.pop_front());
        transfers++;
      end
    end
  end

  // Trace the output stage and the result port with +debug
  always @(negedge clk) begin
    if ($test$plusargs("debug"))
      $display("edge %0d: out %b last %b spill %b slot %b entry %0d stall %b result %b ready %b read %b rst %b",
               edge_count, dut.out_valid, dut.out_last, dut.out_spill, dut.out_slot, dut.out_entry,
               dut.stall_column[0], result_valid, result_ready, dut.read_valid, dut.tile_reset_q[0]);
  end

  // Situation counters of every bank, read from the bound checkers
  int bank_meets [BANKS];
  int bank_held [BANKS];
  int bank_cut [BANKS];
  int bank_read_stalled [BANKS];
  int bank_runs [BANKS][17];
  int bank_accesses [BANKS];
  int bank_edges [BANKS];
  int bank_cycles [BANKS];

  task automatic sample_banks();
`define SPAD_SAMPLE(b) \
    bank_meets[b] = dut.u_bank``b.u_spad_check.meets; \
    bank_held[b] = dut.u_bank``b.u_spad_check.held_writes; \
    bank_cut[b] = dut.u_bank``b.u_spad_check.held_cut_by_reset; \
    bank_read_stalled[b] = dut.u_bank``b.u_spad_check.reads_beside_stalled_spill; \
    bank_accesses[b] = dut.u_bank``b.u_spad_check.accesses; \
    bank_edges[b] = dut.u_bank``b.u_spad_check.sram_edges; \
    bank_cycles[b] = dut.u_bank``b.u_spad_check.cycles_checked; \
    foreach (bank_runs[b][k]) bank_runs[b][k] = dut.u_bank``b.u_spad_check.stall_runs[k];
    `SPAD_SAMPLE(0)
    `SPAD_SAMPLE(1)
    `SPAD_SAMPLE(2)
    `SPAD_SAMPLE(3)
    `SPAD_SAMPLE(4)
    `SPAD_SAMPLE(5)
    `SPAD_SAMPLE(6)
    `SPAD_SAMPLE(7)
`undef SPAD_SAMPLE
  endtask

  // Fail a case whose situation no bank, or not every bank, reached
  task automatic require_all_banks(string what, int counts [BANKS]);
    int reached;
    reached = 0;
    foreach (counts[b])
      reached += int'(counts[b] > 0);
    if (reached != BANKS) begin
      $display("FAIL %s: reached at %0d of %0d banks", what, reached, BANKS);
      errors++;
    end else begin
      $display("pass %s: reached at every bank (bank 0: %0d times)", what, counts[0]);
    end
  endtask

  // Core reset with the pin low for the specification's minimum
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;
    expect_name.delete();
    expect_checked.delete();
    expect_data.delete();
    expect_mask.delete();
    for (int k = 0; k < CHAINS; k++) begin
      context_empty[k] = 1'b1;
      context_value[k] = '0;
    end
    repeat (6) step();
  endtask

  // Cases
  string  only = "";
  longint accept;
  longint spill_accept;
  longint fill_accept;
  int     meet_offset = -1;
  logic [32*WARP_LANES-1:0] old_word;
  logic [32*WARP_LANES-1:0] new_word;
  string  outcome;
  int     earlier [BANKS];
  int     gained [BANKS];
  int     runs_before [BANKS][17];

  localparam logic [7:0] ENTRY_FILL = 8'd200;
  localparam logic [7:0] ENTRY_OTHER = 8'd201;

  function automatic bit run_case(string name);
    return only == "" || only == name;
  endfunction

  task automatic difference(input int now [BANKS], input int was [BANKS], output int delta [BANKS]);
    foreach (delta[b])
      delta[b] = now[b] - was[b];
  endtask

  // Spill, then a fill of another entry transferred d edges after the spill's transfer
  task automatic spill_then_fill(int d, logic [7:0] entry, int seed, output longint spill_edge, output longint fill_edge);
    spill(entry, seed, spill_edge);
    wait_edge(spill_edge + d - 2);
    readback(ENTRY_FILL, 2'd1, fill_edge);
    if (fill_edge != spill_edge + d) begin
      $display("FAIL fill meant for edge A+%0d was transferred at A+%0d", d, fill_edge - spill_edge);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", only));
    for (int e = 0; e < ENTRIES; e++) begin
      scratch[e] = 'x;
      scratch_known[e] = 1'b0;
    end
    for (int k = 0; k < CHAINS; k++) begin
      context_empty[k] = 1'b1;
      context_value[k] = '0;
    end

    $display("setup: power-up reset, then known words in entries %0d and %0d", ENTRY_FILL, ENTRY_OTHER);
    repeat (3) step();
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;
    repeat (6) step();
    spill(ENTRY_FILL, 1, accept);
    drain();
    spill(ENTRY_OTHER, 2, accept);
    drain();
    readback(ENTRY_FILL, 2'd1, accept);
    drain();

    // A spill's last beat meets a fill's read and is held for one cycle
    if (run_case("meet")) begin
      $display("meet: spill, then a fill of another entry transferred 20 to 24 edges after it");
      for (int d = 20; d <= 24; d++) begin
        sample_banks();
        earlier = bank_meets;
        spill_then_fill(d, 8'(10 + d), d, spill_accept, fill_accept);
        drain();
        readback(8'(10 + d), 2'd2, accept);
        drain();
        sample_banks();
        difference(bank_meets, earlier, gained);
        $display("meet: fill at A+%0d, meets at bank 0: %0d", d, gained[0]);
        if (gained[0] > 0 && meet_offset < 0)
          meet_offset = d;
      end
      if (meet_offset != 22) begin
        $display("FAIL meet: the fill met the spill's write with its transfer at A+%0d, where the write at A+23 puts it at A+22",
                 meet_offset);
        errors++;
      end
      sample_banks();
      require_all_banks("meet: read and a spill's last beat in one cycle", bank_meets);
      require_all_banks("meet: first cycle of a held write", bank_held);
    end

    // A spill's last beat waits behind a stalled result, then goes ahead
    // With chains 0 and 1 interleaved, the chain 1 result leaves the tiles right ahead of the chain 0 spill's
    // last beat, so a result port held low stalls that beat in the tile output register.
    if (run_case("stall")) begin
      sample_banks();
      runs_before = bank_runs;
      earlier = bank_read_stalled;
      for (int length = 1; length <= 10; length += (length == 2) ? 8 : 1) begin
        $display("stall: a spill's last beat held for %0d cycles behind the chain 1 result", length);
        present("chain 0 start", describe(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd0, 1'b1, 1'b0, 1'b0, 8'd0),
                '1, '0, float_ramp(1, 1), accept);
        present("chain 1 start", describe(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd1, 1'b1, 1'b0, 1'b0, 8'd0),
                '1, '0, float_ramp(2, -1), accept);
        drain();
        result_ready = 1'b0;
        fork
          begin
            present("chain 0 spill", describe(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd0, 1'b0, 1'b0, 1'b1, 8'(100 + length)),
                    '1, '0, float_ramp(length, 1), accept);
            present("chain 1 result", describe(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd1, 1'b0, 1'b0, 1'b0, 8'd0),
                    '1, '0, float_ramp(-length, 2), accept);
            present("chain 0 spill", describe(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd0, 1'b0, 1'b0, 1'b1, 8'(110 + length)),
                    '1, '0, float_ramp(3 * length, -1), accept);
          end
          begin
            while (result_valid !== 1'b1)
              step();
            fork
              if (length == 10)
                readback(ENTRY_OTHER, 2'd3, fill_accept);
              begin
                repeat (length - 1) step();
                result_ready = 1'b1;
              end
            join
          end
        join
        drain();
        readback(8'(100 + length), 2'd2, accept);
        readback(8'(110 + length), 2'd3, accept);
        drain();
      end
      sample_banks();
      foreach (gained[b])
        gained[b] = bank_runs[b][1] - runs_before[b][1];
      require_all_banks("stall: spill's last beat stalled 1 cycle, then written", gained);
      foreach (gained[b])
        gained[b] = bank_runs[b][2] - runs_before[b][2];
      require_all_banks("stall: spill's last beat stalled 2 cycles, then written", gained);
      foreach (gained[b])
        gained[b] = bank_runs[b][10] - runs_before[b][10];
      require_all_banks("stall: spill's last beat stalled 10 cycles, then written", gained);
      difference(bank_read_stalled, earlier, gained);
      require_all_banks("stall: read beside a stalled spill's last beat", gained);
    end

    // A core reset reaches the banks while a held write is pending
    // The bank reset rises two edges after the first edge that samples rst_n low, so a lead of 2 puts it on
    // the held cycle. Leads of 3 and 1 put it on the meet and one cycle after the held write.
    if (run_case("reset")) begin
      if (meet_offset < 0)
        meet_offset = 22;
      sample_banks();
      earlier = bank_cut;
      for (int lead = 3; lead >= 1; lead--) begin
        $display("reset: rst_n sampled low %0d edges before the meet of a spill and a fill at A+%0d", lead, meet_offset);
        spill(8'(120 + lead), 30 + lead, accept);
        drain();
        old_word = scratch[120 + lead];
        spill(8'(120 + lead), 40 + lead, spill_accept);
        new_word = scratch[120 + lead];
        fork
          begin
            wait_edge(spill_accept + meet_offset - 2);
            readback(ENTRY_FILL, 2'd1, fill_accept);
          end
          begin
            wait_edge(spill_accept + meet_offset + 1 - lead - 1);
            core_reset();
          end
        join
        scratch_known[120 + lead] = 1'b0;
        readback(ENTRY_FILL, 2'd1, accept);
        readback(ENTRY_OTHER, 2'd2, accept);
        readback(8'(120 + lead), 2'd3, accept);
        drain();
        if (unchecked_data === new_word)
          outcome = "the spill's word";
        else if (unchecked_data === old_word)
          outcome = "the word before the spill";
        else
          outcome = "neither the word before the spill nor the spill's word";
        $display("reset: entry %0d of the spill cut by the reset holds %s", 120 + lead, outcome);
        spill(8'(120 + lead), 50 + lead, accept);
        readback(8'(120 + lead), 2'd1, accept);
        drain();
      end
      sample_banks();
      difference(bank_cut, earlier, gained);
      require_all_banks("reset: core reset with a held write pending", gained);
    end

    sample_banks();
    $display("bank  cycles  accesses  SRAM edges  meets  held  cut  read+stalled  stall runs 1 2 10");
    foreach (bank_cycles[b])
      $display("%4d  %6d  %8d  %10d  %5d  %4d  %3d  %12d  %0d %0d %0d", b, bank_cycles[b], bank_accesses[b], bank_edges[b],
               bank_meets[b], bank_held[b], bank_cut[b], bank_read_stalled[b], bank_runs[b][1], bank_runs[b][2],
               bank_runs[b][10]);
    foreach (bank_meets[b]) begin
      if (bank_meets[b] != bank_held[b] + bank_cut[b]) begin
        $display("FAIL bank %0d: %0d meets, but %0d held writes in the next cycle and %0d cut by a reset", b,
                 bank_meets[b], bank_held[b], bank_cut[b]);
        errors++;
      end
    end
    $display("result transfers %0d, errors %0d", transfers, errors);
    if (errors != 0) begin
      $display("SPAD CASES FAILED");
      $fatal(1, "spad cases failed");
    end
    $display("SPAD CASES PASSED");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100us;
    $fatal(1, "spad cases timed out");
  end

endmodule
