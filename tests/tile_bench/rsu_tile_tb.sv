// Lane tile testbench

`timescale 1ns/1ps

module rsu_tile_tb;

  // Stage of each registered output, in working cycles after the input register
  localparam int STAGE_PAIR = 3;
  localparam int STAGE_LEVEL1 = 6;
  localparam int STAGE_LEVEL2 = 9;
  localparam int STAGE_PREFIX = 12;
  localparam int STAGE_TOTAL = 15;
  localparam int STAGE_CAPTURE = 18;
  localparam int STAGE_OUT = 19;

  localparam int TRAFFIC_CYCLES = 4000;
  localparam int LOAD_CYCLES = 2400;
  localparam int RESET_CYCLES = 24;
  localparam int IDLE_CYCLES = 6;
  localparam int ERROR_LIMIT = 8;

  localparam logic [1:0] FORMAT_U32 = 2'd0;
  localparam logic [1:0] FORMAT_S32 = 2'd1;
  localparam logic [1:0] FORMAT_F32 = 2'd2;

  localparam logic [2:0] FUNCTION_ADD = 3'd0;
  localparam logic [2:0] FUNCTION_MIN = 3'd1;
  localparam logic [2:0] FUNCTION_MAX = 3'd2;
  localparam logic [2:0] FUNCTION_AND = 3'd3;
  localparam logic [2:0] FUNCTION_OR = 3'd4;
  localparam logic [2:0] FUNCTION_XOR = 3'd5;

  localparam logic [1:0] KIND_EXCLUSIVE = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Run options
  string test_name = "traffic";
  int unsigned run_seed = 1;
  int unsigned tile_number = 0;
  real clk_period_ns = 0.889;
  int error_count = 0;
  bit run_finished = 1'b0;

  // Ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic reset_pin_n = 1'b0;
  logic stall = 1'b0;
  logic clock_gate_force = 1'b0;
  logic [2:0] tile_index = '0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic beat_valid = 1'b0;
  logic beat_index = 1'b0;
  logic [1:0] beat_kind = '0;
  logic [1:0] beat_format = '0;
  logic [2:0] beat_function = '0;
  logic beat_fill = 1'b0;
  logic [63:0] beat_data = '0;
  logic [63:0] fill_data = '0;
  logic [1:0] beat_active = '0;
  logic [1:0] beat_segment = '0;
  logic [1:0] beat_mask = '0;
  logic [33:0] link_l1_in = '0;
  logic [33:0] link_l1_out;
  logic [33:0] link_l2_in = '0;
  logic [33:0] link_l2_out;
  logic [33:0] link_l3_in = '0;
  logic [33:0] link_l3_out;
  logic [33:0] link_l4_in = '0;
  logic [33:0] link_l4_out;
  logic [33:0] beat_total;
  logic [32:0] carry_in = '0;
  logic [1:0] total_write_valid = '0;
  logic [9:0] total_write_lane = '0;
  logic [63:0] total_write_value = '0;
  logic result_valid;
  logic [63:0] result_data;
  logic [1:0] result_mask;

  rsu_tile dut (
    .clk(clk),
    .rst(rst),
    .reset_pin_n(reset_pin_n),
    .stall(stall),
    .clock_gate_force(clock_gate_force),
    .tile_index(tile_index),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_kind(beat_kind),
    .beat_format(beat_format),
    .beat_function(beat_function),
    .beat_fill(beat_fill),
    .beat_data(beat_data),
    .fill_data(fill_data),
    .beat_active(beat_active),
    .beat_segment(beat_segment),
    .beat_mask(beat_mask),
    .link_l1_in(link_l1_in),
    .link_l1_out(link_l1_out),
    .link_l2_in(link_l2_in),
    .link_l2_out(link_l2_out),
    .link_l3_in(link_l3_in),
    .link_l3_out(link_l3_out),
    .link_l4_in(link_l4_in),
    .link_l4_out(link_l4_out),
    .beat_total(beat_total),
    .carry_in(carry_in),
    .total_write_valid(total_write_valid),
    .total_write_lane(total_write_lane),
    .total_write_value(total_write_value),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_mask(result_mask)
  );

  // Report a failed check
  task automatic fail(input string message);
    error_count++;
    $display("[%0t] ERROR tile %0d seed %0d: %s", $time, tile_number, run_seed, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  // End the run with its verdict
  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d check(s) failed", error_count);
      $display("BENCH FAIL");
      $error("tile bench failed");
    end
    $finish;
  endtask

  // Generate random numbers
  // The bench keeps its own generator so that a run repeats whatever the simulator does with $urandom.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  // Pick an operand value, often a special one
  function automatic logic [31:0] random_value();
    logic [31:0] value;
    value = random_word();
    case (random_word() % 8)
      0: value = value % 8;
      1: begin
        case (random_word() % 12)
          0: value = 32'h0000_0000;
          1: value = 32'h8000_0000;
          2: value = 32'h7F80_0000;
          3: value = 32'hFF80_0000;
          4: value = 32'h7FC0_0000;
          5: value = 32'h7F80_0001;
          6: value = 32'hFFC0_1234;
          7: value = 32'h0000_0001;
          8: value = 32'h807F_FFFF;
          9: value = 32'h7F7F_FFFF;
          10: value = 32'h7FFF_FFFF;
          default: value = 32'hFFFF_FFFF;
        endcase
      end
      2, 3: value[30:23] = 8'(124 + random_word() % 8);
      4: value[30:23] = 8'(random_word() % 3);
      5: value[30:23] = 8'(252 + random_word() % 3);
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [33:0] random_element(input int empty_percent);
    return {chance(25), chance(empty_percent), random_value()};
  endfunction

  // Reference operator from the node table

  function automatic bit is_nan(input logic [31:0] value);
    return (&value[30:23]) && (|value[22:0]);
  endfunction

  function automatic bit is_infinite(input logic [31:0] value);
    return (&value[30:23]) && !(|value[22:0]);
  endfunction

  function automatic logic [31:0] identity_value(input logic [1:0] format, input logic [2:0] func);
    case (func)
      FUNCTION_MIN: return format == FORMAT_F32 ? 32'h7F80_0000 : format == FORMAT_S32 ? 32'h7FFF_FFFF : 32'hFFFF_FFFF;
      FUNCTION_MAX: return format == FORMAT_F32 ? 32'hFF80_0000 : format == FORMAT_S32 ? 32'h8000_0000 : 32'h0000_0000;
      FUNCTION_AND: return 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Scale an f32 to an integer in units of the smallest subnormal
  function automatic logic signed [279:0] f32_scaled(input logic [31:0] value);
    logic signed [279:0] magnitude;
    if (value[30:23] == 8'd0) magnitude = 280'(value[22:0]);
    else magnitude = 280'({1'b1, value[22:0]}) << (value[30:23] - 8'd1);
    return value[31] ? -magnitude : magnitude;
  endfunction

  // Add exactly, then round to nearest even
  function automatic logic [31:0] f32_add(input logic [31:0] left, input logic [31:0] right);
    logic signed [279:0] sum;
    logic [279:0] magnitude;
    logic [279:0] rest;
    logic [279:0] half;
    logic [24:0] kept;
    logic sign;
    int top;
    int shift;

    if (is_nan(left) || is_nan(right)) return CANONICAL_NAN;
    if (is_infinite(left) && is_infinite(right) && left[31] != right[31]) return CANONICAL_NAN;
    if (is_infinite(left)) return left;
    if (is_infinite(right)) return right;

    sum = f32_scaled(left) + f32_scaled(right);
    if (sum == 0) return {left[31] && right[31], 31'd0};
    sign = sum < 0;
    magnitude = sign ? -sum : sum;
    top = 0;
    for (int position = 0; position < 280; position++)
      if (magnitude[position]) top = position;
    if (top < 24) return {sign, top == 23 ? 8'd1 : 8'd0, magnitude[22:0]};

    shift = top - 23;
    kept = 25'(magnitude >> shift);
    rest = magnitude & ((280'd1 << shift) - 280'd1);
    half = 280'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0])) kept = kept + 25'd1;
    if (kept[24]) begin
      kept = kept >> 1;
      shift++;
    end
    if (shift + 1 >= 255) return {sign, 8'hFF, 23'd0};
    return {sign, 8'(shift + 1), kept[22:0]};
  endfunction

  // Order f32 values with -0 below +0
  function automatic logic [31:0] f32_key(input logic [31:0] value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  function automatic logic [31:0] f32_pick(input logic [31:0] left, input logic [31:0] right, input bit minimum);
    if (is_nan(left) && is_nan(right)) return CANONICAL_NAN;
    if (is_nan(left)) return right;
    if (is_nan(right)) return left;
    if (minimum) return f32_key(left) <= f32_key(right) ? left : right;
    return f32_key(left) >= f32_key(right) ? left : right;
  endfunction

  function automatic logic [31:0] operate(input logic [31:0] left, input logic [31:0] right,
                                          input logic [1:0] format, input logic [2:0] func);
    case (func)
      FUNCTION_ADD: return format == FORMAT_F32 ? f32_add(left, right) : left + right;
      FUNCTION_MIN: begin
        if (format == FORMAT_F32) return f32_pick(left, right, 1'b1);
        if (format == FORMAT_S32) return $signed(left) <= $signed(right) ? left : right;
        return left <= right ? left : right;
      end
      FUNCTION_MAX: begin
        if (format == FORMAT_F32) return f32_pick(left, right, 1'b0);
        if (format == FORMAT_S32) return $signed(left) >= $signed(right) ? left : right;
        return left >= right ? left : right;
      end
      FUNCTION_AND: return left & right;
      FUNCTION_OR: return left | right;
      default: return left ^ right;
    endcase
  endfunction

  function automatic logic [33:0] combine(input logic [33:0] left, input logic [33:0] right,
                                          input logic [1:0] format, input logic [2:0] func);
    logic [31:0] left_value;
    logic [31:0] right_value;
    logic [33:0] result;

    // Screen NaNs ahead of the empty selection
    left_value = left[31:0];
    right_value = right[31:0];
    if (format == FORMAT_F32 && func <= FUNCTION_MAX) begin
      if (is_nan(left_value)) left_value = CANONICAL_NAN;
      if (is_nan(right_value)) right_value = CANONICAL_NAN;
    end

    if (right[33]) result = {1'b1, right[32], right_value};
    else if (right[32]) result = {left[33], left[32], left_value};
    else if (left[32]) result = {left[33], 1'b0, right_value};
    else result = {left[33], 1'b0, operate(left_value, right_value, format, func)};

    if (result[32]) result[31:0] = identity_value(format, func);
    return result;
  endfunction

  // Beats in flight

  typedef struct packed {
    logic [1:0] format;
    logic [2:0] func;
    logic [1:0] kind;
    logic index;
    logic [1:0] active;
    logic [1:0] segment;
    logic [1:0] mask;
    logic [31:0] data0;
    logic [31:0] data1;
    logic [33:0] link1;
    logic [33:0] link2;
    logic [33:0] link3;
    logic [33:0] link4;
    logic [32:0] carry;
    logic [63:0] flushed;
  } beat_t;

  typedef struct packed {
    logic [33:0] pair;
    logic [33:0] level1;
    logic [33:0] level2;
    logic [33:0] prefix;
    logic [33:0] lane1;
    logic [63:0] data;
  } expected_t;

  bit slot_valid [0:STAGE_OUT];
  beat_t slot_beat [0:STAGE_OUT];
  expected_t slot_expected [0:STAGE_OUT];
  beat_t next_beat;
  int beats_checked = 0;
  int empty_links = 0;

  function automatic logic [33:0] neighbour(input logic [33:0] link, input bit present);
    return {link[33] && present, link[32] || !present, link[31:0]};
  endfunction

  // Run the tile's levels on one beat
  function automatic expected_t tile_expected(input beat_t beat);
    expected_t expected;
    logic [33:0] x0;
    logic [33:0] x1;
    logic [33:0] left4;
    logic [33:0] lane0;
    logic [33:0] lane1;
    logic [33:0] carry;

    x0 = {beat.segment[0], !beat.active[0], beat.data0};
    x1 = {beat.segment[1], !beat.active[1], beat.data1};
    left4 = neighbour(beat.link4, tile_number >= 1);

    expected.pair = combine(x0, x1, beat.format, beat.func);
    expected.level1 = combine(neighbour(beat.link1, tile_number >= 1), expected.pair, beat.format, beat.func);
    expected.level2 = combine(neighbour(beat.link2, tile_number >= 2), expected.level1, beat.format, beat.func);
    expected.prefix = combine(neighbour(beat.link3, tile_number >= 4), expected.level2, beat.format, beat.func);
    lane0 = combine(left4, x0, beat.format, beat.func);
    lane1 = combine(left4, expected.pair, beat.format, beat.func);
    expected.lane1 = lane1;

    if (beat.kind == KIND_EXCLUSIVE) begin
      lane1 = lane0;
      lane0 = left4;
      if (beat.segment[0]) lane0[33:32] = 2'b11;
      if (beat.segment[1]) lane1[33:32] = 2'b11;
    end

    carry = {1'b0, beat.carry};
    lane0 = combine(carry, lane0, beat.format, beat.func);
    lane1 = combine(carry, lane1, beat.format, beat.func);
    expected.data = {lane1[31:0], lane0[31:0]};
    return expected;
  endfunction

  // Traffic mix, changed by the phases of a run
  int flush_percent = 15;
  int write_percent = 25;
  bit writes_held = 1'b0;
  bit corner_mode = 1'b0;
  int forced_flush = -1;
  int corner_beats = 0;

  // Give a value that nearly cancels another, so that the difference starts at any bit
  function automatic logic [31:0] near_negation(input logic [31:0] value);
    logic [22:0] step;
    step = 23'd1 << (random_word() % 23);
    if (chance(50)) step = step | (23'(random_word()) & (step - 23'd1));
    return {~value[31], value[30:23], chance(50) ? value[22:0] + step : value[22:0] - step};
  endfunction

  // Favour infinities and finite values close enough to an infinity to reach its significand
  function automatic logic [31:0] corner_value();
    case (random_word() % 4)
      0: return {chance(50), 8'hFF, 23'd0};
      1: return {chance(50), 8'(229 + random_word() % 26), 23'(random_word())};
      default: return random_value();
    endcase
  endfunction

  function automatic logic [33:0] corner_link(input logic [33:0] right);
    if (chance(50)) return {chance(10), chance(10), near_negation(right[31:0])};
    return {chance(10), chance(10), corner_value()};
  endfunction

  // Build an f32 add beat whose nodes see cancelling or infinite operands
  task automatic draw_corner_beat();
    next_beat.format = FORMAT_F32;
    if (chance(80)) next_beat.func = FUNCTION_ADD;
    next_beat.active = {!chance(10), !chance(10)};
    next_beat.segment = {chance(5), chance(5)};
    next_beat.data0 = corner_value();
    next_beat.data1 = chance(50) ? near_negation(next_beat.data0) : corner_value();
    corner_beats++;
  endtask

  // Work out the beat's expected outputs once, when it is presented
  // A corner beat takes each link and its carry from the element that it meets, so the levels are
  // worked out one at a time. There is a single call of the reference, to keep the compiled bench small.
  expected_t next_expected;
  int final_step = 4;

  task automatic settle_beat();
    beat_t probe;

    for (int step = corner_mode ? 0 : final_step; step <= final_step; step++) begin
      probe = next_beat;
      if (step == 3) begin
        probe.kind = 2'd0;
        probe.carry = {1'b1, 32'd0};
      end
      next_expected = tile_expected(probe);
      case (step)
        0: next_beat.link1 = corner_link(next_expected.pair);
        1: next_beat.link2 = corner_link(next_expected.level1);
        2: begin
          next_beat.link3 = corner_link(next_expected.level2);
          next_beat.link4 = corner_link(chance(50) ? next_expected.pair : {2'b00, next_beat.data0});
        end
        3: next_beat.carry = {chance(10), near_negation(next_expected.data[32*(random_word()%2) +: 32])};
        default: ;
      endcase
    end
  endtask

  // Draw the next beat and present it
  task automatic present_beat(input bit valid);
    logic [31:0] other0;
    logic [31:0] other1;

    next_beat.format = 2'(random_word() % 3);
    next_beat.func = 3'(random_word() % 6);
    next_beat.kind = chance(flush_percent) ? KIND_FLUSH : 2'(random_word() % 3);
    next_beat.index = chance(50);
    if (forced_flush >= 0) begin
      next_beat.kind = KIND_FLUSH;
      next_beat.index = forced_flush[0];
    end
    next_beat.active = {chance(60), chance(60)};
    next_beat.segment = {chance(25), chance(25)};
    next_beat.mask = 2'(random_word());
    next_beat.data0 = random_value();
    next_beat.data1 = random_value();
    next_beat.link1 = random_element(40);
    next_beat.link2 = random_element(40);
    next_beat.link3 = random_element(40);
    next_beat.link4 = random_element(40);
    next_beat.carry = {chance(40), random_value()};
    next_beat.flushed = '0;
    if (corner_mode && valid) draw_corner_beat();
    settle_beat();

    // Put the operands on the port that the fill bit selects, and noise on the other
    other0 = random_value();
    other1 = random_value();
    beat_valid = valid;
    beat_index = next_beat.index;
    beat_kind = next_beat.kind;
    beat_format = next_beat.format;
    beat_function = next_beat.func;
    beat_fill = chance(30);
    beat_data = beat_fill ? {other1, other0} : {next_beat.data1, next_beat.data0};
    fill_data = beat_fill ? {next_beat.data1, next_beat.data0} : {other1, other0};
    beat_active = next_beat.active;
    beat_segment = next_beat.segment;
    beat_mask = next_beat.mask;
  endtask

  // Drive each link and the carry for the beat that reads it, and noise elsewhere
  task automatic drive_links();
    link_l1_in = slot_valid[STAGE_PAIR] ? slot_beat[STAGE_PAIR].link1 : random_element(40);
    link_l2_in = slot_valid[STAGE_LEVEL1] ? slot_beat[STAGE_LEVEL1].link2 : random_element(40);
    link_l3_in = slot_valid[STAGE_LEVEL2] ? slot_beat[STAGE_LEVEL2].link3 : random_element(40);
    link_l4_in = slot_valid[STAGE_PREFIX] ? slot_beat[STAGE_PREFIX].link4 : random_element(40);
    carry_in = slot_valid[STAGE_TOTAL] ? slot_beat[STAGE_TOTAL].carry : {chance(40), random_value()};
  endtask

  // Totals lanes as the tile must hold them
  logic [31:0] totals [32];
  int flushes_checked = 0;
  int writes_taken = 0;
  int idle_writes = 0;
  int capture_writes = 0;

  function automatic logic [4:0] own_lane(input int slot);
    return 5'(16 * (slot / 2) + 2 * tile_number + slot % 2);
  endfunction

  // Pick a lane to write: the tile's own, one that a flush near its capture reads, or any
  function automatic logic [4:0] random_lane();
    int stage;
    stage = STAGE_CAPTURE - 2 + int'(random_word() % 2);
    if (slot_valid[stage] && slot_beat[stage].kind == KIND_FLUSH && chance(50))
      return 5'(16 * slot_beat[stage].index + 2 * tile_number + random_word() % 2);
    if (chance(50)) return own_lane(random_word() % 4);
    return 5'(random_word());
  endfunction

  // Drive the two totals write ports, now and then both at one lane
  task automatic drive_totals();
    logic [4:0] lane0;
    logic [4:0] lane1;

    lane0 = random_lane();
    lane1 = chance(15) ? lane0 : random_lane();
    total_write_valid = writes_held ? 2'b00 : {chance(write_percent), chance(write_percent)};
    total_write_lane = {lane1, lane0};
    total_write_value = {random_value(), random_value()};
  endtask

  // Move the model along at a clock edge
  bit [STAGE_OUT:0] arrived;

  task automatic advance();
    logic [4:0] base;
    bit tile_empty;

    tile_empty = !beat_valid && !clock_gate_force;
    for (int stage = 0; stage <= STAGE_OUT; stage++) if (slot_valid[stage]) tile_empty = 1'b0;
    arrived = '0;
    if (rst) begin
      for (int stage = 0; stage <= STAGE_OUT; stage++) slot_valid[stage] = 1'b0;
      for (int lane = 0; lane < 32; lane++) totals[lane] = '0;
    end
    else if (!stall) begin
      for (int stage = STAGE_OUT; stage > 0; stage--) begin
        slot_valid[stage] = slot_valid[stage-1];
        slot_beat[stage] = slot_beat[stage-1];
        slot_expected[stage] = slot_expected[stage-1];
      end
      slot_valid[0] = beat_valid;
      slot_beat[0] = next_beat;
      slot_expected[0] = next_expected;
      for (int stage = 0; stage <= STAGE_OUT; stage++) arrived[stage] = slot_valid[stage];

      // Capture a flush beat's lanes before this edge's writes land
      for (int stage = STAGE_CAPTURE - 1; stage <= STAGE_CAPTURE; stage++) begin
        if (slot_valid[stage] && slot_beat[stage].kind == KIND_FLUSH) begin
          base = 5'(16 * slot_beat[stage].index + 2 * tile_number);
          if (stage == STAGE_CAPTURE) slot_beat[stage].flushed = {totals[base + 5'd1], totals[base]};
          for (int port = 0; port < 2; port++)
            if (total_write_valid[port] && total_write_lane[5*port+1 +: 4] == base[4:1])
              capture_writes++;
        end
      end

      // Write port 1 first, so that port 0 wins a shared lane
      for (int port = 1; port >= 0; port--) begin
        if (total_write_valid[port]) begin
          totals[total_write_lane[5*port +: 5]] = total_write_value[32*port +: 32];
          writes_taken++;
          if (tile_empty) idle_writes++;
        end
      end
    end
  endtask

  // Check the outputs after an edge
  // A stage register may load only in reset, with the force in a working cycle, or when a beat enters
  // its stage, so every other output must hold its value.
  logic [33:0] last_l1;
  logic [33:0] last_l2;
  logic [33:0] last_l3;
  logic [33:0] last_l4;
  logic [33:0] last_total;
  logic [63:0] last_data;
  logic [1:0] last_mask;
  bit edge_rst;
  bit edge_open;

  function automatic string show(input logic [33:0] element);
    return $sformatf("{s=%b e=%b v=%08h}", element[33], element[32], element[31:0]);
  endfunction

  task automatic check_element(input string name, input int stage, input logic [33:0] seen,
                               input logic [33:0] expected, input logic [33:0] last);
    beat_t beat;
    beat = slot_beat[stage];
    if (slot_valid[stage] && arrived[stage]) begin
      if (seen !== expected)
        fail($sformatf("%s %s, expected %s (format %0d function %0d kind %0d)", name, show(seen),
                       show(expected), beat.format, beat.func, beat.kind));
    end
    else if (!edge_open && seen !== last) begin
      fail($sformatf("%s changed from %s to %s with no beat entering its stage", name, show(last), show(seen)));
    end
  endtask

  task automatic check_outputs();
    expected_t expected;
    beat_t beat;

    if (result_valid !== slot_valid[STAGE_OUT])
      fail($sformatf("result_valid %b, expected %b", result_valid, slot_valid[STAGE_OUT]));

    check_element("link_l1_out", STAGE_PAIR, link_l1_out, slot_expected[STAGE_PAIR].pair, last_l1);
    check_element("link_l2_out", STAGE_LEVEL1, link_l2_out, slot_expected[STAGE_LEVEL1].level1, last_l2);
    check_element("link_l3_out", STAGE_LEVEL2, link_l3_out, slot_expected[STAGE_LEVEL2].level2, last_l3);
    check_element("link_l4_out", STAGE_PREFIX, link_l4_out, slot_expected[STAGE_PREFIX].prefix, last_l4);
    check_element("beat_total", STAGE_TOTAL, beat_total, slot_expected[STAGE_TOTAL].lane1, last_total);

    if (slot_valid[STAGE_PAIR] && arrived[STAGE_PAIR] && slot_beat[STAGE_PAIR].link1[32]) empty_links++;

    beat = slot_beat[STAGE_OUT];
    expected = slot_expected[STAGE_OUT];
    if (beat.kind == KIND_FLUSH) expected.data = beat.flushed;
    if (slot_valid[STAGE_OUT] && arrived[STAGE_OUT]) begin
      beats_checked++;
      if (beat.kind == KIND_FLUSH) flushes_checked++;
      if (result_data !== expected.data || result_mask !== beat.mask)
        fail($sformatf("result %h mask %b, expected %h mask %b (format %0d function %0d kind %0d)",
                       result_data, result_mask, expected.data, beat.mask, beat.format, beat.func, beat.kind));
    end
    else if (!edge_open && {result_data, result_mask} !== {last_data, last_mask}) begin
      fail($sformatf("result_data %h changed to %h with no beat entering the output stage", last_data, result_data));
    end

    last_l1 = link_l1_out;
    last_l2 = link_l2_out;
    last_l3 = link_l3_out;
    last_l4 = link_l4_out;
    last_total = beat_total;
    last_data = result_data;
    last_mask = result_mask;
  endtask

  // Ask for one cycle and wait for it
  // The test sequences only post their requests here, and a single process runs every cycle, because
  // each call of a task that waits is compiled again where it is called.
  bit request_reset;
  int request_beat_percent;
  int request_stall_percent;
  bit request_force;
  int cycles_requested = 0;
  int cycles_run = 0;

  task automatic cycle(input bit reset, input int beat_percent, input int stall_percent, input bit force_gates);
    request_reset = reset;
    request_beat_percent = beat_percent;
    request_stall_percent = stall_percent;
    request_force = force_gates;
    cycles_requested++;
    wait (cycles_run == cycles_requested);
  endtask

  // Run each requested cycle: present inputs, take the edge, check
  always begin
    wait (cycles_run < cycles_requested);
    rst = request_reset;
    reset_pin_n = !request_reset;
    stall = chance(request_stall_percent);
    clock_gate_force = request_force;
    present_beat(chance(request_beat_percent));
    drive_links();
    drive_totals();

    @(posedge clk);
    edge_rst = rst;
    edge_open = rst || (!stall && clock_gate_force);
    advance();

    @(negedge clk);
    if (!edge_rst) check_outputs();
    else begin
      last_l1 = link_l1_out;
      last_l2 = link_l2_out;
      last_l3 = link_l3_out;
      last_l4 = link_l4_out;
      last_total = beat_total;
      last_data = result_data;
      last_mask = result_mask;
    end
    cycles_run++;
  end

  // Reset with changing inputs, then idle with the gates closed
  // Reset is held until the driven inputs have flushed every stage. A stage that loads once too often
  // after the reset shows at the ports only when its registers differ from the stage before.
  task automatic reset_then_idle();
    writes_held = 1'b0;
    for (int count = 0; count < RESET_CYCLES; count++) cycle(1'b1, 50, 20, chance(50));
    writes_held = 1'b1;
    for (int count = 0; count < IDLE_CYCLES; count++) cycle(1'b0, 0, 20, 1'b0);
  endtask

  // Flush both halves with no write since the reset, so that every lane must read 0
  task automatic flush_after_reset();
    for (int index = 0; index < 2; index++) begin
      forced_flush = index;
      do cycle(1'b0, 100, 0, 1'b0); while (!slot_valid[0] || slot_beat[0].kind != KIND_FLUSH);
    end
    forced_flush = -1;
    for (int count = 0; count < STAGE_CAPTURE + 2; count++) cycle(1'b0, 50, 10, 1'b0);
    writes_held = 1'b0;
  endtask

  // Mixed traffic with stalls, forced gates, sparse flush-heavy windows and a reset halfway
  task automatic run_traffic();
    reset_then_idle();
    flush_after_reset();
    for (int count = 0; count < TRAFFIC_CYCLES; count++) begin
      if (count == TRAFFIC_CYCLES / 2) begin
        $display("[%0t] reset with beats in flight, %0d beats checked", $time, beats_checked);
        reset_then_idle();
        flush_after_reset();
      end
      corner_mode = (count / 200) % 4 == 2;
      case ((count / 200) % 4)
        1: begin
          flush_percent = 60;
          write_percent = 10;
          cycle(1'b0, 8, 10, 1'b0);
        end
        3: begin
          flush_percent = 15;
          write_percent = 25;
          cycle(1'b0, 70, 10, 1'b1);
        end
        default: begin
          flush_percent = 15;
          write_percent = 25;
          cycle(1'b0, 70, 10, 1'b0);
        end
      endcase
    end
  endtask

  // Full rate: a beat in every cycle, no stall, totals written on both ports
  // The window opens once the pipeline is full and closes at the last beat, and gives the tile's power.
  task automatic run_workload();
    real load_start_ns;
    real load_end_ns;

    reset_then_idle();
    flush_after_reset();
    for (int count = 0; count < STAGE_OUT + 4; count++) cycle(1'b0, 0, 0, 1'b0);
    flush_percent = 12;
    write_percent = 50;
    for (int count = 0; count < LOAD_CYCLES; count++) begin
      if (count == STAGE_OUT + 1) load_start_ns = $realtime;
      cycle(1'b0, 100, 0, 1'b0);
    end
    load_end_ns = $realtime;
    $display("[%0t] full-rate load of %0d cycles, %0d beats checked", $time, LOAD_CYCLES, beats_checked);
    $display("FIGURE load_start_ns %.1f", load_start_ns);
    $display("FIGURE load_end_ns %.1f", load_end_ns);
  endtask

  // Generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = 1'b1;
      #(clk_period_ns / 2.0) clk = 1'b0;
    end
  end

  // Stop a run that hangs
  initial begin
    #20us;
    fail("watchdog: run did not finish in 20 us");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("tile=%d", tile_number));
    random_state ^= run_seed * 32'h9E37_79B9 + tile_number;
    if (random_state == 0) random_state = 1;
    tile_index = 3'(tile_number);
    for (int stage = 0; stage <= STAGE_OUT; stage++) slot_valid[stage] = 1'b0;
    $display("[%0t] test %s, tile %0d seed %0d, clk period %.3f ns", $time, test_name, tile_number, run_seed,
             clk_period_ns);

    case (test_name)
      "traffic": run_traffic();
      "workload": run_workload();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // Drain the pipeline
    corner_mode = 1'b0;
    flush_percent = 15;
    write_percent = 25;
    for (int count = 0; count < STAGE_OUT + 4; count++) cycle(1'b0, 0, 10, 1'b0);

    $display("[%0t] %0d beats checked, %0d with an empty L1 link, %0d flushes, %0d corner beats", $time,
             beats_checked, empty_links, flushes_checked, corner_beats);
    $display("[%0t] %0d totals writes, %0d to an idle tile, %0d at a flush capture edge or the edge before", $time,
             writes_taken, idle_writes, capture_writes);
    if (beats_checked < TRAFFIC_CYCLES / 3) fail($sformatf("only %0d beats reached the output", beats_checked));
    if (flushes_checked < 40) fail($sformatf("only %0d flush beats reached the output", flushes_checked));
    finish_run();
  end

endmodule
