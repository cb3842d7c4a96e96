// Top-level smoke test

module tb_top;

  import rsu_pkg::*;

    localparam int MAX_WARPS = 256;
  localparam int LATENCY = 24;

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

  // Warps in program order
  int                       warp_total = 0;
  logic [31:0]              warp_desc [MAX_WARPS];
  logic [WARP_LANES-1:0]    warp_active [MAX_WARPS];
  logic [WARP_LANES-1:0]    warp_segment [MAX_WARPS];
  logic [32*WARP_LANES-1:0] warp_data [MAX_WARPS];
  longint                   warp_accept [MAX_WARPS];
  longint                   warp_first_valid [MAX_WARPS];

  // Expected transfers
  int                       expect_warp [$];
  logic [32*WARP_LANES-1:0] expect_data [$];
  logic [WARP_LANES-1:0]    expect_mask [$];

  // Reference state
  logic [32*WARP_LANES-1:0] scratch [ENTRIES];
  logic [31:0]              totals [WARP_LANES];
  logic                     context_empty [CHAINS];
  logic [31:0]              context_value [CHAINS];

  longint edge_count = 0;
  int     errors = 0;
  int     transfers = 0;
  logic   stall_mode = 1'b0;
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Integer-valued FP32, so that every combining order gives the same sum
  function automatic int from_f32(logic [31:0] bits);
    int exponent;
    int magnitude;
    if (bits[30:0] == 31'h0) begin
      return 0;
    end
    exponent = int'(bits[30:23]) - 127;
    magnitude = int'({1'b1, bits[22:0]}) >>> (23 - exponent);
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] to_f32(int value);
    int magnitude;
    int top;
    logic [31:0] shifted;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = value < 0 ? -value : value;
    top = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (magnitude[bit_index]) begin
        top = bit_index;
      end
    end
    shifted = 32'(magnitude) << (23 - top);
    return {value < 0, 8'(top + 127), shifted[22:0]};
  endfunction

  function automatic logic [31:0] operate(logic [1:0] format, logic [2:0] func, logic [31:0] a, logic [31:0] b);
    case (func)
      FUNCTION_ADD: return format == FORMAT_F32 ? to_f32(from_f32(a) + from_f32(b)) : a + b;
      FUNCTION_MIN: begin
        if (format == FORMAT_F32) return from_f32(a) < from_f32(b) ? a : b;
        if (format == FORMAT_S32) return $signed(a) < $signed(b) ? a : b;
        return a < b ? a : b;
      end
      FUNCTION_MAX: begin
        if (format == FORMAT_F32) return from_f32(a) > from_f32(b) ? a : b;
        if (format == FORMAT_S32) return $signed(a) > $signed(b) ? a : b;
        return a > b ? a : b;
      end
      FUNCTION_AND: return a & b;
      FUNCTION_OR: return a | b;
      default: return a ^ b;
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

  // Run one warp through the reference and queue its transfer
  function automatic void reference(int index);
    logic [31:0] desc;
    logic [1:0] kind;
    logic [1:0] format;
    logic [2:0] func;
    logic [1:0] chain;
    logic [7:0] entry;
    logic [32*WARP_LANES-1:0] lanes;
    logic [32*WARP_LANES-1:0] values;
    logic [WARP_LANES-1:0] mask;
    logic [33:0] running;
    logic [33:0] previous;
    logic [33:0] lane;
    logic [33:0] shown;
    desc = warp_desc[index];
    kind = desc[1:0];
    format = desc[3:2];
    func = desc[6:4];
    chain = desc[8:7];
    entry = desc[20:13];
    if (format == 2'd3 || func > FUNCTION_XOR) begin
      format = FORMAT_U32;
      func = FUNCTION_ADD;
    end
    if (kind == KIND_FLUSH) begin
      for (int l = 0; l < WARP_LANES; l++) begin
        scratch[entry][32*l +: 32] = totals[l];
      end
      return;
    end
    lanes = desc[DESC_FILL] ? scratch[entry] : warp_data[index];
    running = desc[DESC_FIRST] ? {2'b01, 32'h0} : {1'b0, context_empty[chain], context_value[chain]};
    for (int l = 0; l < WARP_LANES; l++) begin
      lane = {warp_segment[index][l], !warp_active[index][l], lanes[32*l +: 32]};
      previous = running;
      running = combine(format, func, running, lane);
      shown = running;
      if (kind == KIND_EXCLUSIVE) begin
        shown = warp_segment[index][l] ? {2'b11, 32'h0} : previous;
      end
      values[32*l +: 32] = shown[32] ? identity(format, func) : shown[31:0];
      if (kind == KIND_REDUCE) begin
        mask[l] = l == WARP_LANES - 1 || warp_segment[index][(l+1) % WARP_LANES];
      end else begin
        mask[l] = warp_active[index][l];
      end
    end
    context_empty[chain] = running[32];
    context_value[chain] = running[32] ? identity(format, func) : running[31:0];
    if (desc[DESC_TOTAL]) begin
      totals[entry[4:0]] = context_value[chain];
    end
    if (desc[DESC_SPILL]) begin
      scratch[entry] = values;
    end else begin
      expect_warp.push_back(index);
      expect_data.push_back(values);
      expect_mask.push_back(mask);
    end
  endfunction

  function automatic logic [31:0] describe(logic [1:0] kind, logic [1:0] format, logic [2:0] func, logic [1:0] chain,
                                           logic first, logic fill, logic spill, logic total, logic [7:0] entry);
    return {11'h0, entry, total, spill, fill, first, chain, func, format, kind};
  endfunction

  function automatic int add_warp(logic [31:0] desc, logic [WARP_LANES-1:0] active, logic [WARP_LANES-1:0] segment,
                                  logic [32*WARP_LANES-1:0] data);
    int index;
    index = warp_total;
    warp_desc[index] = desc;
    warp_active[index] = active;
    warp_segment[index] = segment;
    warp_data[index] = data;
    warp_accept[index] = -1;
    warp_first_valid[index] = -1;
    warp_total++;
    reference(index);
    return index;
  endfunction

  function automatic logic [32*WARP_LANES-1:0] ramp(int start, int step);
    logic [32*WARP_LANES-1:0] data;
    for (int l = 0; l < WARP_LANES; l++) begin
      data[32*l +: 32] = 32'(start + step * l);
    end
    return data;
  endfunction

  function automatic logic [32*WARP_LANES-1:0] float_ramp(int start, int step);
    logic [32*WARP_LANES-1:0] data;
    for (int l = 0; l < WARP_LANES; l++) begin
      data[32*l +: 32] = to_f32(start + step * l);
    end
    return data;
  endfunction

  // Drive the ports just after the falling edge, away from the rising edge
  task automatic step();
    @(negedge clk);
    #0.1;
  endtask

  // Present a warp and wait for its transfer
  task automatic present(int index);
    operand_valid = 1'b1;
    operand_desc = warp_desc[index];
    operand_active = warp_active[index];
    operand_segment = warp_segment[index];
    operand_data = warp_data[index];
    while (operand_ready !== 1'b1) begin
      step();
    end
    warp_accept[index] = edge_count;
    step();
    operand_valid = 1'b0;
  endtask

  task automatic present_range(int first, int last);
    for (int index = first; index <= last; index++) begin
      present(index);
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic drain();
    while (expect_warp.size() != 0) begin
      step();
    end
    idle(4);
  endtask

  task automatic check(string name, longint seen, longint wanted);
    if (seen != wanted) begin
      $display("FAIL %s: %0d, expected %0d", name, seen, wanted);
      errors++;
    end else begin
      $display("pass %s: %0d", name, seen);
    end
  endtask

  // Check every transfer against the reference, and the hold of data and mask.
  // At the falling edge result_ready still holds what the last rising edge sampled.
  logic                     last_valid = 1'b0;
  logic                     last_stalled = 1'b0;
  logic [32*WARP_LANES-1:0] last_data;
  logic [WARP_LANES-1:0]    last_mask;

  always @(negedge clk) begin
    if (rst_n && result_valid === 1'b1 && expect_warp.size() != 0 && warp_first_valid[expect_warp[0]] < 0) begin
      warp_first_valid[expect_warp[0]] = edge_count;
    end
    if ((last_stalled || (!last_valid && result_valid !== 1'b1)) && rst_n) begin
      if (result_data !== last_data || result_mask !== last_mask) begin
        $display("FAIL result changed while empty or stalled at edge %0d", edge_count);
        errors++;
      end
    end
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      if (expect_warp.size() == 0) begin
        $display("FAIL unexpected transfer at edge %0d", edge_count);
        errors++;
      end else begin
        if (result_data !== expect_data[0] || result_mask !== expect_mask[0]) begin
          $display("FAIL warp %0d result mismatch at edge %0d", expect_warp[0], edge_count);
          for (int l = 0; l < WARP_LANES; l++) begin
            if (result_data[32*l +: 32] !== expect_data[0][32*l +: 32]) begin
              $display("  lane %0d: %h, expected %h", l, result_data[32*l +: 32], expect_data[0][32*l +: 32]);
            end
          end
          $display("  mask %h, expected %h", result_mask, expect_mask[0]);
          errors++;
        end
        void'(expect_warp.pop_front());
        void'(expect_data.pop_front());
        void'(expect_mask.pop_front());
        transfers++;
      end
    end
    last_valid = result_valid === 1'b1;
    last_stalled = result_valid === 1'b1 && result_ready !== 1'b1;
    last_data = result_data;
    last_mask = result_mask;
  end

  // Drive ready from a pseudo-random sequence in stall phases
  always @(negedge clk) begin
    #0.1;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    result_ready = stall_mode ? lfsr[3] | lfsr[7] : 1'b1;
  end

  // Neither handshake output is unknown once the first reset has passed
  always @(negedge clk) begin
    if (edge_count > 8 && $isunknown({operand_ready, result_valid})) begin
      $display("FAIL unknown handshake output at edge %0d", edge_count);
      errors++;
    end
  end

  // Neither port shows a transfer while a distribution reset is asserted
  always @(negedge clk) begin
    if (dut.north_reset_q && operand_ready !== 1'b0) begin
      $display("FAIL operand_ready high in reset at edge %0d", edge_count);
      errors++;
    end
    if (dut.south_reset_q && result_valid !== 1'b0) begin
      $display("FAIL result_valid high in reset at edge %0d", edge_count);
      errors++;
    end
  end

  // Print the handshakes with +debug
  always @(negedge clk) begin
    if ($test$plusargs("debug") && edge_count < 200) begin
      $display("edge %0d: rst %b/%b valid %b ready %b slots %b beat %b stages %h out %b result %b hold %b",
               edge_count, dut.core_reset, dut.north_reset_q, operand_valid, operand_ready,
               dut.u_staging.slot_valid, dut.u_staging.beat_valid_q, dut.u_sequencer.stage_valid,
               dut.tile_result_valid, result_valid, dut.accept_hold);
    end
  end

  // Directed phases
  int first_index;
  int last_index;
  int spill_index;
  int fill_index;
  int flush_index;
  int reset_edge;
  longint gap;
  longint worst_gap;

  initial begin
    for (int e = 0; e < ENTRIES; e++) begin
      scratch[e] = '0;
    end
    for (int l = 0; l < WARP_LANES; l++) begin
      totals[l] = '0;
    end
    for (int k = 0; k < CHAINS; k++) begin
      context_empty[k] = 1'b1;
      context_value[k] = '0;
    end

    $display("reset: rst_n low for the first 2 cycles, ring_rst_n for 3 ring cycles");
    #2.3 rst_n = 1'b1;
    #10 ring_rst_n = 1'b1;
    idle(20);

    $display("latency: one u32 inclusive add");
    first_index = add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, 2'd0, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                           '1, 32'h0000_0001, ramp(1, 1));
    present(first_index);
    drain();
    check("latency from transfer to result_valid", warp_first_valid[first_index] - warp_accept[first_index], LATENCY);

    $display("ops: one warp of each kind and function, back to back");
    first_index = add_warp(describe(KIND_REDUCE, FORMAT_U32, FUNCTION_ADD, 2'd0, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                           32'hFFFF_FF7F, 32'h0010_0021, ramp(3, 5));
    void'(add_warp(describe(KIND_EXCLUSIVE, FORMAT_S32, FUNCTION_MAX, 2'd1, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                   32'hF0FF_FFF7, 32'h0001_8001, ramp(-40, 3)));
    void'(add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_MIN, 2'd2, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                   32'hFFFF_FFFF, 32'h0101_0001, ramp(1000, -7)));
    void'(add_warp(describe(KIND_INCLUSIVE, FORMAT_S32, FUNCTION_MIN, 2'd3, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                   32'h7FFF_FFFE, 32'h0000_0001, ramp(50, -9)));
    void'(add_warp(describe(KIND_EXCLUSIVE, FORMAT_U32, FUNCTION_XOR, 2'd0, 1'b1, 1'b0, 1'b1, 1'b0, 8'd41),
                   32'hFFFF_0FFF, 32'h8000_0001, ramp(32'h1234_5678, 32'h0101_0101)));
    void'(add_warp(describe(KIND_REDUCE, FORMAT_U32, FUNCTION_AND, 2'd1, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                   32'hFFFF_FFFF, 32'h0000_0001, ramp(-1, -2)));
    void'(add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_OR, 2'd2, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                   32'h5555_5555, 32'h0400_0001, ramp(1, 2)));
    void'(add_warp(describe(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd3, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                   32'hFFFE_FFFF, 32'h0002_0001, float_ramp(-20, 3)));
    void'(add_warp(describe(KIND_REDUCE, FORMAT_F32, FUNCTION_MAX, 2'd0, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                   32'hFFFF_FFFF, 32'h0001_0001, float_ramp(7, -1)));
    void'(add_warp(describe(KIND_EXCLUSIVE, FORMAT_F32, FUNCTION_MIN, 2'd1, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                   32'hFFFF_FFFF, 32'h0000_8001, float_ramp(9, -2)));
    last_index = add_warp(describe(KIND_INCLUSIVE, 2'd3, FUNCTION_MAX, 2'd2, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                          32'hFFFF_FFFF, 32'h0000_0001, ramp(2, 2));
    present_range(first_index, last_index);
    drain();
    worst_gap = 0;
    for (int index = first_index + 1; index <= last_index; index++) begin
      gap = warp_accept[index] - warp_accept[index-1];
      worst_gap = gap > worst_gap ? gap : worst_gap;
    end
    check("largest accept interval of independent warps", worst_gap, 2);
    check("format error after a reserved format", longint'(dut.u_staging.format_error_q), 1);

    $display("scratchpad: spill then a fill of the same entry, presented at once");
    spill_index = add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, 2'd0, 1'b1, 1'b0, 1'b1, 1'b0, 8'd40),
                           32'hFFFF_FFFF, 32'h0000_0001, ramp(5, 11));
    fill_index = add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_XOR, 2'd1, 1'b1, 1'b1, 1'b0, 1'b0, 8'd40),
                          32'hFFFF_FFFF, 32'h0001_0001, ramp(0, 0));
    last_index = add_warp(describe(KIND_REDUCE, FORMAT_U32, FUNCTION_ADD, 2'd2, 1'b1, 1'b1, 1'b0, 1'b0, 8'd41),
                          32'hFFFF_FFFF, 32'h0000_0001, ramp(0, 0));
    present_range(spill_index, last_index);
    drain();
    check("accept distance of a held fill behind its spill", warp_accept[fill_index] - warp_accept[spill_index], 24);
    check("accept interval of a fill of another entry", warp_accept[last_index] - warp_accept[fill_index], 2);

    $display("scratchpad: spill and fill of one entry in a single warp, then overwrite with fewer ones");
    first_index = add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_OR, 2'd0, 1'b1, 1'b1, 1'b1, 1'b0, 8'd40),
                           32'hFFFF_FFFF, 32'h0000_0001, ramp(0, 0));
    void'(add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_AND, 2'd0, 1'b1, 1'b0, 1'b1, 1'b0, 8'd40),
                   32'hFFFF_FFFF, 32'h0000_0001, ramp(1, 0)));
    last_index = add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, 2'd1, 1'b1, 1'b1, 1'b0, 1'b0, 8'd40),
                          32'hFFFF_FFFF, 32'h0000_0001, ramp(0, 0));
    present_range(first_index, last_index);
    drain();

    $display("chains: one FP32 chain of twelve passes, totals in lanes 0 to 3");
    first_index = warp_total;
    for (int pass = 0; pass < 12; pass++) begin
      void'(add_warp(describe(pass % 3 == 2 ? KIND_EXCLUSIVE : KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd2,
                              pass == 0, 1'b0, 1'b0, pass < 4, 8'(pass)),
                     32'hFFFF_FFFF, pass == 5 ? 32'h0010_0000 : 32'h0, float_ramp(pass - 3, 1)));
    end
    last_index = warp_total - 1;
    present_range(first_index, last_index);
    drain();
    check("cycles per warp of one FP32 chain, last 8 warps, x100",
          (warp_accept[last_index] - warp_accept[last_index-8]) * 100 / 8, 400);

    $display("chains: two FP32 chains interleaved");
    first_index = warp_total;
    for (int pass = 0; pass < 12; pass++) begin
      void'(add_warp(describe(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd0, pass == 0, 1'b0, 1'b0, 1'b0, 8'd0),
                     32'hFFFF_FFFF, 32'h0000_0000, float_ramp(pass, 1)));
      void'(add_warp(describe(KIND_REDUCE, FORMAT_F32, FUNCTION_MAX, 2'd1, pass == 0, 1'b0, 1'b0, pass < 4, 8'(4 + pass)),
                     32'hFFFF_FFFF, 32'h0000_0000, float_ramp(3 * pass, -1)));
    end
    last_index = warp_total - 1;
    present_range(first_index, last_index);
    drain();
    check("cycles per warp of two FP32 chains, last 16 warps, x100",
          (warp_accept[last_index] - warp_accept[last_index-16]) * 100 / 16, 200);

    $display("chains: INT32 chain with an FP32 chain in every third warp");
    first_index = warp_total;
    for (int pass = 0; pass < 18; pass++) begin
      if (pass % 3 == 0) begin
        void'(add_warp(describe(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd0, pass == 0, 1'b0, 1'b0, 1'b0, 8'd0),
                       32'hFFFF_FFFF, 32'h0000_0000, float_ramp(pass, 1)));
      end else begin
        void'(add_warp(describe(KIND_INCLUSIVE, FORMAT_S32, FUNCTION_ADD, 2'd3, pass == 1, 1'b0, 1'b0, 1'b0, 8'd0),
                       32'hFFFF_FFFF, 32'h0000_0000, ramp(-pass, 3)));
      end
    end
    last_index = warp_total - 1;
    present_range(first_index, last_index);
    drain();
    check("cycles per warp of mixed chains, last 12 warps, x100",
          (warp_accept[last_index] - warp_accept[last_index-12]) * 100 / 12, 200);

    $display("flush: totals to entry 60, then reduce them from a fill");
    flush_index = add_warp(describe(KIND_FLUSH, FORMAT_U32, FUNCTION_ADD, 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd60),
                           '0, '0, '0);
    fill_index = add_warp(describe(KIND_REDUCE, FORMAT_F32, FUNCTION_ADD, 2'd0, 1'b1, 1'b1, 1'b0, 1'b0, 8'd60),
                          32'h0000_00FF, 32'h0000_0001, '0);
    present_range(flush_index, fill_index);
    drain();
    check("accept distance of a held fill behind its flush", warp_accept[fill_index] - warp_accept[flush_index], 24);

    $display("stalls: random ready over mixed traffic");
    stall_mode = 1'b1;
    first_index = warp_total;
    for (int pass = 0; pass < 6; pass++) begin
      void'(add_warp(describe(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd1, pass == 0, 1'b0, 1'b0, 1'b1, 8'(10 + pass)),
                     32'hFFFF_FFFF, 32'h0000_0000, float_ramp(pass, 2)));
      void'(add_warp(describe(KIND_EXCLUSIVE, FORMAT_U32, FUNCTION_ADD, 2'd0, pass == 0, 1'b0, pass == 2, 1'b0, 8'd70),
                     32'hFFFF_FFFF, 32'h0000_0000, ramp(pass, 1)));
    end
    void'(add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_MAX, 2'd2, 1'b1, 1'b1, 1'b0, 1'b0, 8'd70),
                   32'hFFFF_FFFF, 32'h0000_0001, '0));
    void'(add_warp(describe(KIND_FLUSH, FORMAT_U32, FUNCTION_ADD, 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd61),
                   '0, '0, '0));
    last_index = add_warp(describe(KIND_INCLUSIVE, FORMAT_F32, FUNCTION_ADD, 2'd3, 1'b1, 1'b1, 1'b0, 1'b0, 8'd61),
                          32'hFFFF_FFFF, 32'h0000_0001, '0);
    present_range(first_index, last_index);
    drain();
    stall_mode = 1'b0;

    $display("reset: rst_n low for 2 cycles in mid-traffic, then a fill of an entry written before it");
    first_index = add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, 2'd0, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                           32'hFFFF_FFFF, 32'h0000_0001, ramp(1, 1));
    last_index = add_warp(describe(KIND_INCLUSIVE, FORMAT_U32, FUNCTION_ADD, 2'd0, 1'b1, 1'b0, 1'b0, 1'b0, 8'd0),
                          32'hFFFF_FFFF, 32'h0000_0001, ramp(2, 1));
    present_range(first_index, last_index);
    idle(5);
    #0.3 rst_n = 1'b0;
    idle(2);
    #0.3 rst_n = 1'b1;
    reset_edge = int'(edge_count);
    expect_warp.delete();
    expect_data.delete();
    expect_mask.delete();
    for (int l = 0; l < WARP_LANES; l++) begin
      totals[l] = '0;
    end
    for (int k = 0; k < CHAINS; k++) begin
      context_empty[k] = 1'b1;
      context_value[k] = '0;
    end
    first_index = add_warp(describe(KIND_REDUCE, FORMAT_U32, FUNCTION_ADD, 2'd0, 1'b0, 1'b1, 1'b0, 1'b0, 8'd70),
                           32'hFFFF_FFFF, 32'h0000_0001, '0);
    present(first_index);
    check("edges from rst_n release to the first transfer", warp_accept[first_index] - reset_edge, 4);
    drain();

    $display("warps %0d, transfers %0d, errors %0d", warp_total, transfers, errors);
    if (errors != 0 || expect_warp.size() != 0) begin
      $display("SMOKE TEST FAILED");
      $fatal(1, "smoke test failed");
    end
    $display("SMOKE TEST PASSED");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $fatal(1, "smoke test timed out");
  end

endmodule
