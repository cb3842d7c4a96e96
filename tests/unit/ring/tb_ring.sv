// Ring node unit testbench

`timescale 1ps/1ps

module tb_ring;

  localparam int NODES = 3;
  localparam int FRAMES = 64;
  localparam int EDGES = 4096;
  localparam int HISTORY = 512;
  localparam int PENDING = 16;
  localparam int LONGEST = 12;
  localparam int CORE_RESET_PIPELINE = 4;

  // Register map and command bits
  localparam logic [3:0] ADDRESS_MODE = 4'd0;
  localparam logic [3:0] ADDRESS_STATUS = 4'd1;
  localparam logic [3:0] ADDRESS_WARP_COUNT = 4'd2;
  localparam int COMMAND_WRITE = 4;
  localparam int COMMAND_ERROR = 6;
  localparam int COMMAND_ACK = 7;

  // Settings from plusargs
  int core_period;
  int ring_period;
  int ring_phase;
  int seed;
  int core_reset_cycles;
  int ring_reset_cycles;
  int traffic_frames;
  longint snapshot_window;
  longint reset_seen_window;

  // Pins and clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;

  // Reset synchronizers and the core reset pipeline
  logic                           core_rst_sync;
  logic [CORE_RESET_PIPELINE-1:0] core_reset_pipe;
  logic                           core_rst;
  logic                           ring_rst;

  rsu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_en     (scan_en),
    .rst         (core_rst_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_pipe <= {core_reset_pipe[CORE_RESET_PIPELINE-2:0], core_rst_sync};
  end

  assign core_rst = core_reset_pipe[CORE_RESET_PIPELINE-1];

  rsu_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_en     (scan_en),
    .rst         (ring_rst)
  );

  // Node chain and core models
  logic        ring_valid [NODES+1];
  logic [7:0]  ring_data [NODES+1];
  logic        source_valid = 1'b0;
  logic [7:0]  source_data = 8'd0;
  logic        mode_force [NODES];
  logic        mode_hold [NODES];
  logic        error_clear [NODES];
  logic        model_error [NODES];
  logic        model_busy [NODES];
  logic [15:0] model_count [NODES];

  assign ring_valid[0] = source_valid;
  assign ring_data[0] = source_data;

  for (genvar h = 0; h < NODES; h++) begin : gen_node
    rsu_ring_node u_node (
      .ring_clk              (ring_clk),
      .ring_rst              (ring_rst),
      .ring_reset_pin_n      (ring_rst_n),
      .ring_in_valid         (ring_valid[h]),
      .ring_in_data          (ring_data[h]),
      .ring_out_valid        (ring_valid[h+1]),
      .ring_out_data         (ring_data[h+1]),
      .clk                   (clk),
      .core_rst              (core_rst),
      .reset_pin_n           (rst_n),
      .core_clock_gate_force (mode_force[h]),
      .core_accept_hold      (mode_hold[h]),
      .core_format_error     (model_error[h]),
      .core_busy             (model_busy[h]),
      .core_warp_count       (model_count[h]),
      .core_error_clear      (error_clear[h])
    );
  end

  // Results
  int passed = 0;
  int failed = 0;
  int frames_sent = 0;
  int frames_clean = 0;
  int reads_checked = 0;
  int first_accesses = 0;
  int clears_seen = 0;
  int clears_absorbed = 0;
  int mode_changes = 0;
  int core_resets = 0;
  int ring_resets = 0;
  int ring_pulses = 0;
  longint max_age = 0;
  int handshake_phase_hits [4];
  int clear_phase_hits [8];

  bit checks_on = 1'b0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("%t ERROR %s", $time, message);
    end
  endtask

  // Count a check once the power-up reset is over, and format the message only when it fails
`define CHECK(condition, message) \
  if (checks_on) begin \
    if (condition) begin \
      passed++; \
    end else begin \
      fail(message); \
    end \
  end

  // Random streams
  logic [31:0] core_random;
  logic [31:0] ring_random;
  logic [31:0] test_random;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // Edge records
  int     core_edge = 0;
  longint core_edge_time [EDGES];
  logic   core_edge_reset [EDGES];
  int     ring_edge = 0;
  longint ring_edge_time [EDGES];
  logic   ring_edge_reset [EDGES];

  always @(posedge clk) begin
    core_edge++;
    core_edge_time[core_edge % EDGES] = $time;
    core_edge_reset[core_edge % EDGES] = core_rst;
  end

  // Count the core edges after a time, up to eight
  function automatic int core_edges_after(input longint moment);
    int count;
    count = 0;
    for (int index = core_edge; index > 0 && count < 8; index--) begin
      if (core_edge_time[index % EDGES] <= moment) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // Whether the core reset input had a value at some core edge in a time window
  function automatic bit core_reset_was(input logic value, input longint earliest, input longint latest);
    for (int index = core_edge; index > 0 && index > core_edge - EDGES + 1; index--) begin
      if (core_edge_time[index % EDGES] < earliest) begin
        break;
      end
      if (core_edge_time[index % EDGES] <= latest && core_edge_reset[index % EDGES] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Start of the latest core reset at the node input
  longint last_core_reset_start = -1;
  logic   core_rst_before = 1'b0;

  always @(posedge clk) begin
    if (core_rst && !core_rst_before) begin
      last_core_reset_start = $time;
      core_resets++;
      handshake_phase_hits[{gen_node[1].u_node.u_status_handshake.request,
                            gen_node[1].u_node.u_status_handshake.acknowledge_sync}]++;
    end
    core_rst_before = core_rst;
  end

  logic ring_rst_before = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst && !ring_rst_before) begin
      ring_resets++;
      clear_phase_hits[{gen_node[1].u_node.u_clear_crossing.clear_toggle,
                        gen_node[1].u_node.u_status_handshake.request_sync,
                        gen_node[1].u_node.u_status_handshake.acknowledge}]++;
    end
    ring_rst_before = ring_rst;
  end

  // Core value history, one entry per run of equal values at the core edges
  logic [17:0] history_value [NODES][HISTORY];
  longint      history_first [NODES][HISTORY];
  longint      history_last [NODES][HISTORY];
  int          history_count [NODES];

  task automatic record_history(input int h, input logic [17:0] value);
    int index;
    index = (history_count[h] + HISTORY - 1) % HISTORY;
    if (history_count[h] > 0 && history_value[h][index] == value) begin
      history_last[h][index] = $time;
    end else begin
      index = history_count[h] % HISTORY;
      history_value[h][index] = value;
      history_first[h][index] = $time;
      history_last[h][index] = $time;
      history_count[h]++;
    end
  endtask

  // Find a core value that a read at a given time may return
  function automatic bit history_match(input int h, input logic [17:0] mask, input logic [17:0] value,
                                       input longint moment, input longint oldest);
    int index;
    longint age;
    for (int entry = history_count[h] - 1; entry >= 0 && entry > history_count[h] - HISTORY; entry--) begin
      index = entry % HISTORY;
      if (history_last[h][index] < oldest) begin
        break;
      end
      if (history_first[h][index] <= moment && ((history_value[h][index] ^ value) & mask) == 18'd0) begin
        age = moment - (history_last[h][index] < moment ? history_last[h][index] : moment);
        if (age > max_age) begin
          max_age = age;
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Core models
  always @(posedge clk) begin
    for (int h = 0; h < NODES; h++) begin
      record_history(h, {model_error[h], model_busy[h], model_count[h]});
      core_random = xorshift(core_random);
      if (core_rst) begin
        model_count[h] <= 16'd0;
        model_busy[h] <= 1'b0;
        model_error[h] <= 1'b0;
      end else begin
        if (core_random[1:0] == 2'd0) begin
          model_count[h] <= model_count[h] + (core_random[2] ? 16'h0101 : 16'h0001);
        end
        if (core_random[5:3] == 3'd0) begin
          model_busy[h] <= !model_busy[h];
        end
        if (core_random[15:6] == 10'd0) begin
          model_error[h] <= 1'b1;
        end else if (error_clear[h]) begin
          model_error[h] <= 1'b0;
        end
      end
    end
  end

  // Expected MODE bits in the core, per node and bit
  logic mode_expected [NODES][2];
  logic mode_previous [NODES][2];
  bit   mode_settled [NODES][2];
  int   mode_latency_hits [4];
  longint mode_change_time [NODES][2];
  logic ring_mode [NODES];
  logic [1:0] ring_mode_value [NODES];

  task automatic change_mode(input int h, input logic [1:0] value, input longint moment);
    for (int b = 0; b < 2; b++) begin
      if (value[b] != mode_expected[h][b]) begin
        mode_previous[h][b] = mode_expected[h][b];
        mode_expected[h][b] = value[b];
        mode_change_time[h][b] = moment;
        mode_settled[h][b] = 1'b0;
        mode_changes++;
      end
    end
    ring_mode_value[h] = value;
  endtask

  // Check the MODE outputs after every core edge. A change must show at the second or third clk edge
  // after the ring_clk edge that made it.
  always @(negedge clk) begin
    logic observed;
    int edges;
    for (int h = 0; h < NODES; h++) begin
      `CHECK(!$isunknown({mode_force[h], mode_hold[h], error_clear[h]}), $sformatf("node %0d core output unknown", h));
      for (int b = 0; b < 2; b++) begin
        observed = b == 0 ? mode_force[h] : mode_hold[h];
        edges = core_edges_after(mode_change_time[h][b]);
        if (!mode_settled[h][b] && edges >= 2 && observed == mode_expected[h][b]) begin
          mode_settled[h][b] = 1'b1;
          mode_latency_hits[edges > 3 ? 3 : edges]++;
        end
        if (edges >= 3) begin
          `CHECK(observed == mode_expected[h][b], $sformatf("node %0d MODE bit %0d is %0b, expected %0b", h, b, observed, mode_expected[h][b]));
        end else if (edges < 2) begin
          `CHECK(observed == mode_previous[h][b], $sformatf("node %0d MODE bit %0d changed after %0d clk edges", h, b, edges));
        end else begin
          `CHECK(observed == mode_expected[h][b] || observed == mode_previous[h][b], $sformatf("node %0d MODE bit %0d is %0b", h, b, observed));
        end
      end
    end
  end

  // Expected error clears, per node
  longint clear_time [NODES][PENDING];
  bit   clear_tolerant [NODES][PENDING];
  int   clear_head [NODES];
  int   clear_tail [NODES];
  int   clear_latency_hits [6];

  task automatic expect_clear(input int h, input longint moment);
    int slot;
    slot = clear_tail[h] % PENDING;
    clear_time[h][slot] = moment;
    clear_tolerant[h][slot] = core_reset_was(1'b1, moment, $time);
    clear_tail[h]++;
  endtask

  // Mark clears that a core reset may absorb
  always @(posedge clk) begin
    if (core_rst) begin
      for (int h = 0; h < NODES; h++) begin
        for (int entry = clear_head[h]; entry < clear_tail[h]; entry++) begin
          clear_tolerant[h][entry % PENDING] = 1'b1;
        end
      end
    end
  end

  // Match each clear pulse to a clear write. The pulse must start at the third or fourth clk edge after
  // the ring_clk edge that took the frame's last symbol, unless a core reset met it.
  always @(negedge clk) begin
    int slot;
    int edges;
    for (int h = 0; h < NODES; h++) begin
      if (error_clear[h]) begin
        if (clear_head[h] == clear_tail[h]) begin
          `CHECK(1'b0, $sformatf("node %0d spurious error clear", h));
        end else begin
          slot = clear_head[h] % PENDING;
          edges = core_edges_after(clear_time[h][slot]);
          `CHECK(edges >= 3 && edges <= 4, $sformatf("node %0d error clear after %0d clk edges", h, edges));
          clear_latency_hits[edges > 5 ? 5 : edges]++;
          clear_head[h]++;
          clears_seen++;
        end
      end
      if (clear_head[h] != clear_tail[h]) begin
        slot = clear_head[h] % PENDING;
        edges = core_edges_after(clear_time[h][slot]);
        if (edges > 4) begin
          if (clear_tolerant[h][slot]) begin
            clears_absorbed++;
          end else begin
            `CHECK(1'b0, $sformatf("node %0d error clear missing", h));
          end
          clear_head[h]++;
        end
      end
    end
  end

  // Frames in flight
  int         frame_start [FRAMES];
  int         frame_length [FRAMES];
  int         frame_size [FRAMES];
  logic [7:0] frame_symbol [FRAMES][LONGEST];
  bit         frame_clean [FRAMES];
  bit         frame_first [FRAMES];
  logic [7:0] frame_received [FRAMES][4];
  logic [1:0] frame_mode [FRAMES];
  longint     frame_read_time [FRAMES];
  int         frame_head = 0;
  int         frame_tail = 0;

  function automatic int frame_target(input int f);
    return frame_symbol[f][0] < 8'(NODES) ? int'(frame_symbol[f][0]) : -1;
  endfunction

  function automatic bit frame_is_write(input int f);
    return frame_symbol[f][1][COMMAND_WRITE];
  endfunction

  function automatic logic [3:0] frame_address(input int f);
    return frame_symbol[f][1][3:0];
  endfunction

  function automatic bit command_error(input int f);
    return frame_address(f) > ADDRESS_WARP_COUNT || (frame_is_write(f) && frame_address(f) == ADDRESS_WARP_COUNT);
  endfunction

  // Check a STATUS or WARP_COUNT read against the core history
  task automatic check_snapshot_read(input int f);
    int h;
    logic [15:0] value;
    longint moment;
    longint oldest;
    bit in_reset;
    h = frame_target(f);
    value = {frame_received[f][3], frame_received[f][2]};
    moment = frame_read_time[f];
    oldest = moment - snapshot_window;
    if (last_core_reset_start >= 0 && last_core_reset_start + reset_seen_window <= moment
        && last_core_reset_start > oldest) begin
      oldest = last_core_reset_start;
    end
    reads_checked++;
    if (frame_address(f) == ADDRESS_STATUS) begin
      in_reset = value[1];
      `CHECK(value[15:3] == 13'd0, $sformatf("STATUS reserved bits %h", value));
      `CHECK(core_reset_was(in_reset, moment - reset_seen_window, moment), $sformatf("node %0d STATUS core_in_reset %0b is stale", h, in_reset));
      if (in_reset) begin
        `CHECK(value[2] == 1'b0 && value[0] == 1'b0, $sformatf("node %0d STATUS %h in core reset", h, value));
      end else begin
        `CHECK(history_match(h, 18'h30000, {value[0], value[2], 16'd0}, moment, oldest), $sformatf("node %0d STATUS %h matches no recent core state", h, value));
      end
    end else begin
      `CHECK(history_match(h, 18'h0FFFF, {2'd0, value}, moment, oldest), $sformatf("node %0d WARP_COUNT %h matches no recent core count", h, value));
    end
  endtask

  // Take the events of each frame at the ring_clk edge at which its target samples the symbols
  task automatic frame_events();
    int f;
    int h;
    int position;
    for (int entry = frame_head; entry < frame_tail; entry++) begin
      f = entry % FRAMES;
      h = frame_target(f);
      position = ring_edge - frame_start[f];
      if (ring_edge_reset[ring_edge % EDGES] && position >= 0) begin
        frame_clean[f] = 1'b0;
      end
      if (h >= 0 && frame_clean[f] && position == 1 + h && !frame_is_write(f)) begin
        frame_mode[f] = ring_mode_value[h];
        frame_read_time[f] = ring_edge_time[ring_edge % EDGES];
      end
      if (h >= 0 && frame_clean[f] && frame_length[f] >= 4 && position == 3 + h && frame_is_write(f)) begin
        if (frame_address(f) == ADDRESS_MODE) begin
          change_mode(h, frame_symbol[f][2][1:0], ring_edge_time[ring_edge % EDGES]);
        end
        if (frame_address(f) == ADDRESS_STATUS && frame_symbol[f][2][0]) begin
          expect_clear(h, ring_edge_time[ring_edge % EDGES]);
        end
      end
    end
  endtask

  // Check the symbols that leave the last node
  task automatic frame_outputs();
    int f;
    int h;
    int position;
    int symbol;
    logic [7:0] expected;
    bit slot_used;
    slot_used = 1'b0;
    for (int entry = frame_head; entry < frame_tail; entry++) begin
      f = entry % FRAMES;
      h = frame_target(f);
      position = ring_edge - frame_start[f];
      symbol = position - (NODES - 1);
      if (symbol >= 0 && symbol < frame_length[f]) begin
        slot_used = 1'b1;
        if (frame_clean[f]) begin
          expected = frame_symbol[f][symbol];
          if (symbol == 0) begin
            expected = frame_symbol[f][0] - 8'(NODES);
          end else if (symbol == 1 && h >= 0) begin
            expected[COMMAND_ACK] = 1'b1;
            expected[COMMAND_ERROR] = command_error(f);
          end else if (symbol <= 3 && h >= 0 && !frame_is_write(f)) begin
            if (frame_address(f) == ADDRESS_MODE) begin
              expected = symbol == 2 ? {6'd0, frame_mode[f]} : 8'd0;
            end else if (frame_address(f) > ADDRESS_WARP_COUNT) begin
              expected = 8'd0;
            end else begin
              expected = ring_data[NODES];
            end
          end
          if (symbol <= 3) begin
            frame_received[f][symbol] = ring_data[NODES];
          end
          `CHECK(ring_valid[NODES] == 1'b1, $sformatf("frame symbol %0d missing at the chain output", symbol));
          `CHECK(ring_data[NODES] == expected, $sformatf("frame symbol %0d is %h, expected %h (hop %h command %h)", symbol, ring_data[NODES], expected, frame_symbol[f][0], frame_symbol[f][1]));
          if (symbol == 3 && h >= 0 && !frame_is_write(f)
              && (frame_address(f) == ADDRESS_STATUS || frame_address(f) == ADDRESS_WARP_COUNT)) begin
            check_snapshot_read(f);
          end
          if (symbol == frame_size[f] - 1) begin
            frames_clean++;
            if (frame_first[f]) begin
              first_accesses++;
            end
          end
        end
      end
    end

    // Check idle cycles and cycles in reset
    if (!slot_used || ring_edge_reset[ring_edge % EDGES]) begin
      `CHECK(ring_valid[NODES] == 1'b0, "chain output valid without a frame");
    end

    // Retire finished frames
    while (frame_head < frame_tail
           && ring_edge - frame_start[frame_head % FRAMES] >= frame_length[frame_head % FRAMES] + NODES - 1) begin
      frame_head++;
    end
  endtask

  // Record each ring_clk edge, apply a ring reset to the MODE model and take the frame events
  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_time[ring_edge % EDGES] = $time;
    ring_edge_reset[ring_edge % EDGES] = ring_rst;
    if (ring_rst && !ring_edge_reset[(ring_edge + EDGES - 1) % EDGES]) begin
      for (int h = 0; h < NODES; h++) begin
        change_mode(h, 2'b00, $time);
      end
    end
    frame_events();
  end

  always @(negedge ring_clk) begin
    `CHECK(!$isunknown({ring_valid[NODES], ring_data[NODES]}), "ring output unknown");
    frame_outputs();
  end

  // Frame source
  bit         directed_request = 1'b0;
  logic [7:0] directed_symbol [LONGEST];
  bit         directed_done = 1'b0;
  longint     directed_time;
  int         first_access_kind = 0;
  int         status_burst = 0;
  int         source_position = 0;
  int         source_gap = 0;
  int         source_frame = 0;
  bit         ring_rst_at_last_negedge = 1'b1;

  // Make a random frame, now and then cut short or too long
  task automatic random_frame(output logic [7:0] symbol [LONGEST], output int size);
    ring_random = xorshift(ring_random);
    size = ring_random[31:28] == 4'd0 ? 1 + int'(ring_random[27:26]) % 3 : ring_random[31:28] == 4'd1 ? 5 + int'(ring_random[27:24]) % 8 : 4;
    for (int s = 4; s < LONGEST; s++) begin
      symbol[s] = ring_random[23:16] ^ 8'(s);
    end
    symbol[0] = ring_random[2:0] == 3'd0 ? ring_random[15:8] : 8'(ring_random[9:8] % NODES);
    ring_random = xorshift(ring_random);
    symbol[1] = {2'b00, ring_random[5], ring_random[4], ring_random[11:10] == 2'd0 ? ring_random[3:0] : {2'b00, ring_random[1:0] % 2'd3}};
    if (ring_random[13:12] == 2'd0) begin
      symbol[1][7:6] = ring_random[15:14];
    end
    ring_random = xorshift(ring_random);
    symbol[2] = ring_random[7:0];
    symbol[3] = ring_random[15:8];
  endtask

  task automatic first_frame(output logic [7:0] symbol [LONGEST]);
    ring_random = xorshift(ring_random);
    for (int s = 4; s < LONGEST; s++) begin
      symbol[s] = 8'd0;
    end
    symbol[0] = 8'(first_access_kind % NODES);
    case (first_access_kind % 5)
      0: symbol[1] = {4'b0000, ADDRESS_MODE};
      1: symbol[1] = {4'b0001, ADDRESS_MODE};
      2: symbol[1] = {4'b0001, ADDRESS_STATUS};
      3: symbol[1] = {4'b0000, ADDRESS_WARP_COUNT};
      default: symbol[1] = {4'b0000, ADDRESS_STATUS};
    endcase
    symbol[2] = first_access_kind % 5 == 2 ? 8'h01 : ring_random[7:0];
    symbol[3] = ring_random[15:8];
    first_access_kind++;
  endtask

  // Read STATUS of each node in turn, one frame every five cycles
  task automatic status_frame(output logic [7:0] symbol [LONGEST]);
    symbol[0] = 8'(status_burst % NODES);
    symbol[1] = {4'b0000, ADDRESS_STATUS};
    for (int s = 2; s < LONGEST; s++) begin
      symbol[s] = 8'd0;
    end
    status_burst--;
  endtask

  task automatic start_frame(input logic [7:0] symbol [LONGEST], input int size, input bit first);
    source_frame = frame_tail % FRAMES;
    frame_start[source_frame] = ring_edge + 1;
    frame_length[source_frame] = 0;
    frame_size[source_frame] = size;
    frame_clean[source_frame] = 1'b1;
    frame_first[source_frame] = first;
    for (int s = 0; s < LONGEST; s++) begin
      frame_symbol[source_frame][s] = symbol[s];
    end
    frame_tail++;
    frames_sent++;
    source_position = 0;
  endtask

  // Drive the chain input at the falling edge of ring_clk. After a reset the first frame starts in the
  // first cycle that the node takes out of reset.
  always @(negedge ring_clk) begin
    logic [7:0] symbol [LONGEST];
    int size;
    if (ring_rst_at_last_negedge && !ring_rst) begin
      first_frame(symbol);
      start_frame(symbol, 4, 1'b1);
    end else if (source_position >= frame_size[source_frame] && source_gap == 0) begin
      if (directed_request) begin
        start_frame(directed_symbol, 4, 1'b0);
        directed_request = 1'b0;
        directed_time = $time;
        directed_done = 1'b1;
      end else if (status_burst > 0) begin
        status_frame(symbol);
        start_frame(symbol, 4, 1'b0);
      end else begin
        random_frame(symbol, size);
        start_frame(symbol, size, 1'b0);
      end
    end
    ring_rst_at_last_negedge = ring_rst;

    if (source_position < frame_size[source_frame]) begin
      source_valid = 1'b1;
      source_data = frame_symbol[source_frame][source_position];
      frame_length[source_frame] = source_position + 1;
      source_position++;
      if (source_position == frame_size[source_frame]) begin
        ring_random = xorshift(ring_random);
        source_gap = 1 + (ring_random[3:2] == 2'd0 ? int'(ring_random[7:4]) : int'(ring_random[1:0]));
        if (status_burst > 0) begin
          source_gap = 1;
        end
      end
    end else begin
      source_valid = 1'b0;
      source_data = 8'd0;
      if (source_gap > 0) begin
        source_gap--;
      end
    end
  end

  // Reset pulses on the pins
  // Pulse the core reset and read STATUS all through it
  task automatic pulse_core_reset();
    status_burst = 16;
    rst_n = 1'b0;
    #(core_reset_cycles * core_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    ring_pulses++;
    ring_rst_n = 1'b0;
    #(ring_reset_cycles * ring_period);
    ring_rst_n = 1'b1;
  endtask

  // Pulse one reset, both together, or both with the ring reset moved by a stagger that may be negative
  task automatic pulse_resets(input int kind, input int stagger);
    if (kind == 0) begin
      pulse_core_reset();
    end else if (kind == 1) begin
      pulse_ring_reset();
    end else if (kind == 2) begin
      fork
        pulse_core_reset();
        pulse_ring_reset();
      join
    end else begin
      fork
        begin
          if (stagger < 0) begin
            #(-stagger);
          end
          pulse_core_reset();
        end
        begin
          if (stagger > 0) begin
            #(stagger);
          end
          pulse_ring_reset();
        end
      join
    end
  endtask

  function automatic int stagger_of(input int step);
    return (step % 13 - 6) * (ring_period / 3);
  endfunction

  task automatic settle();
    #(60 * ring_period);
  endtask

  // Send a clear or MODE write to node 1 and return when its hop symbol is on the chain input
  task automatic send_directed(input bit clear);
    test_random = xorshift(test_random);
    directed_symbol[0] = 8'd1;
    directed_symbol[1] = {4'b0001, clear ? ADDRESS_STATUS : ADDRESS_MODE};
    directed_symbol[2] = clear ? 8'h01 : {6'd0, test_random[1:0]};
    directed_symbol[3] = test_random[15:8];
    for (int s = 4; s < LONGEST; s++) begin
      directed_symbol[s] = 8'd0;
    end
    directed_done = 1'b0;
    directed_request = 1'b1;
    wait (directed_done);
  endtask

  // Sweep a reset through the crossings of a write. Each step moves the reset pins by one clk period
  // plus a fraction, relative to the ring_clk edge at which node 1 takes the frame's last symbol.
  task automatic sweep_write(input int kind, input bit clear, input int first_offset, input int steps);
    longint last_symbol_time;
    longint delay;
    int offset;
    int offset_to_last;
    for (int step = 0; step < steps; step++) begin
      send_directed(clear);
      offset = (first_offset + step) * core_period + (step * 137) % core_period;
      offset_to_last = ring_period / 2 + 4 * ring_period;
      last_symbol_time = directed_time + 64'(offset_to_last);
      delay = last_symbol_time + 64'(offset) - $time;
      if (delay > 0) begin
        #(delay);
      end
      pulse_resets(kind, stagger_of(step));
      settle();
    end
  endtask

  // Sweep the resets through every cycle of the status handshake of node 1
  task automatic sweep_handshake(input int kind, input int steps);
    for (int step = 0; step < steps; step++) begin
      @(posedge gen_node[1].u_node.u_status_handshake.request);
      #(step * core_period + (step * 211) % core_period);
      pulse_resets(kind, stagger_of(step));
      settle();
    end
  endtask

  // Check that scan_en holds both synchronized resets off
  task automatic check_scan_enable();
    #(10 * ring_period);
    scan_en = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(5 * ring_period);
    `CHECK(core_rst_sync == 1'b0 && ring_rst == 1'b0, "scan_en does not hold the resets off");
    scan_en = 1'b0;
    #(5 * ring_period);
    `CHECK(core_rst_sync == 1'b1 && ring_rst == 1'b1, "reset not asserted after scan_en falls");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  string phase_names [4] = '{"core reset", "ring reset", "both resets", "staggered resets"};

  // Test sequence
  initial begin
    if (!$value$plusargs("core_period=%d", core_period)) core_period = 889;
    if (!$value$plusargs("ring_period=%d", ring_period)) ring_period = 4000;
    if (!$value$plusargs("ring_phase=%d", ring_phase)) ring_phase = 1234;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 24;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) ring_reset_cycles = 4;
    if (!$value$plusargs("traffic_frames=%d", traffic_frames)) traffic_frames = 400;
`ifdef RSU_SYNC_JITTER
    snapshot_window = 12 * longint'(ring_period) + 9 * longint'(core_period);
`else
    // Without the synchronizer jitter model the snapshot age is held to the bound without metastability
    snapshot_window = 9 * longint'(ring_period) + 7 * longint'(core_period);
`endif
    reset_seen_window = 3 * longint'(ring_period) + 2 * longint'(core_period);
    core_random = 32'h1234_5678 ^ seed;
    ring_random = 32'h9abc_def0 ^ (seed * 7919);
    test_random = 32'h0f0f_3c3c ^ (seed * 104729);
    frame_size[0] = 0;
    for (int h = 0; h < NODES; h++) begin
      history_count[h] = 0;
      clear_head[h] = 0;
      clear_tail[h] = 0;
      ring_mode_value[h] = 2'b00;
      for (int b = 0; b < 2; b++) begin
        mode_expected[h][b] = 1'b0;
        mode_previous[h][b] = 1'b0;
        mode_settled[h][b] = 1'b1;
        mode_change_time[h][b] = 0;
      end
    end
    $display("ring test: clk %0d ps, ring_clk %0d ps, phase %0d ps, seed %0d, resets %0d clk and %0d ring_clk cycles",
             core_period, ring_period, ring_phase, seed, core_reset_cycles, ring_reset_cycles);

    // Start both clocks, with the design assertions off until the power-up reset is over
    $assertoff;
    fork
      forever begin
        #(core_period / 2) clk = 1'b1;
        #(core_period - core_period / 2) clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2) ring_clk = 1'b1;
          #(ring_period - ring_period / 2) ring_clk = 1'b0;
        end
      end
    join_none

    // Power up with both resets at their minimum length
    fork
      begin
        #(core_reset_cycles * core_period);
        rst_n = 1'b1;
      end
      begin
        #(ring_reset_cycles * ring_period);
        ring_rst_n = 1'b1;
      end
    join
    #(20 * ring_period);
    // Start checking once every register has been reset
    checks_on = 1'b1;
    $asserton;
    $display("%t power-up done", $time);

    // Run traffic without resets
    wait (frames_sent >= traffic_frames);
    $display("%t traffic done: %0d frames", $time, frames_sent);

    // Sweep each reset alone and both together
    for (int kind = 0; kind < 4; kind++) begin
      sweep_write(kind, 1'b1, -40, 52);
      $display("%t %s through an error clear: %0d checks failed so far", $time, phase_names[kind], failed);
      sweep_write(kind, 1'b0, -40, 52);
      $display("%t %s through a MODE write: %0d checks failed so far", $time, phase_names[kind], failed);
      sweep_handshake(kind, 64);
      $display("%t %s through the status handshake: %0d checks failed so far", $time, phase_names[kind], failed);
    end

    check_scan_enable();
    settle();

    // Report
    $display("frames sent %0d, checked in full %0d, first accesses after a ring reset %0d", frames_sent, frames_clean, first_accesses);
    $display("snapshot reads checked %0d, oldest snapshot %0d ps (limit %0d ps)", reads_checked, max_age, snapshot_window);
    $display("error clears seen %0d, absorbed by a core reset %0d, MODE bit changes %0d", clears_seen, clears_absorbed, mode_changes);
    $display("core resets %0d, ring resets %0d", core_resets, ring_resets);
    $display("MODE changes seen at clk edge 2: %0d, edge 3: %0d; error clears at clk edge 3: %0d, edge 4: %0d",
             mode_latency_hits[2], mode_latency_hits[3], clear_latency_hits[3], clear_latency_hits[4]);
    $display("core reset start by handshake state (request, acknowledge_sync): %0d %0d %0d %0d",
             handshake_phase_hits[0], handshake_phase_hits[1], handshake_phase_hits[2], handshake_phase_hits[3]);
    $display("ring reset start by (clear_toggle, request_sync, acknowledge): %0d %0d %0d %0d %0d %0d %0d %0d",
             clear_phase_hits[0], clear_phase_hits[1], clear_phase_hits[2], clear_phase_hits[3],
             clear_phase_hits[4], clear_phase_hits[5], clear_phase_hits[6], clear_phase_hits[7]);
    `CHECK(first_accesses >= ring_pulses, "a first access after a ring reset was not checked");
    for (int state = 0; state < 4; state++) begin
      `CHECK(handshake_phase_hits[state] > 0, $sformatf("no core reset started in handshake state %0d", state));
    end
    $display("ring: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "ring test failed");
    end
    $finish;
  end

endmodule
