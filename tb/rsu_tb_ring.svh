// Control ring driver, register models and checks

  // Register addresses and command bits
  localparam int REG_MODE = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_WARP_COUNT = 2;
  localparam int CMD_WRITE = 4;
  localparam int CMD_RESERVED = 5;
  localparam int CMD_ERROR = 6;
  localparam int CMD_ACK = 7;

  // Symbol streams
  logic [8:0] ring_send_queue [$];
  int ring_expect_queue [$];
  logic [7:0] ring_answer_queue [$];
  int ring_cycle = 0;
  logic [7:0] ring_noise = 8'h5A;
  int ring_symbols_checked = 0;
  int ring_frames_checked = 0;

  // Frame in flight
  bit ring_busy = 1'b0;
  int ring_frame_symbol = 0;
  bit ring_frame_cut = 1'b0;
  bit ring_frame_in_reset = 1'b0;
  bit format_error_since_reset = 1'b0;
  int ring_ignore_until = -1;
  real ring_symbol_time [4];
  logic [7:0] ring_frame_bytes [4];

  // Ring reset state
  int ring_reset_left = 0;
  bit ring_release_pending = 1'b0;
  bit ring_reset_asserted = 1'b1;
  int ring_fall_cycle = 0;
  int ring_rise_cycle = -1000;
  real ring_fall_time = 0.0;
  int ring_resets_done = 0;

  // Register models
  logic [1:0] mode_model = 2'b00;
  int clk_edge_count = 0;
  int hold_from_edge = 1 << 30;
  int hold_until_edge = 1 << 30;
  int hold_release_edge = -1;
  int clear_edge = -1;

  // Core state after each clk edge, for snapshot checks
  localparam int HISTORY = 256;
  real history_time [HISTORY];
  int history_count_low [HISTORY];
  int history_count_high [HISTORY];
  bit history_error_low [HISTORY];
  bit history_error_high [HISTORY];
  bit history_busy_low [HISTORY];
  bit history_busy_high [HISTORY];
  int history_next = 0;
  bit format_error_model = 1'b0;
  bit format_error_unsure = 1'b0;
  real core_fall_time = 0.0;
  real core_rise_time = -1.0e9;

  always @(posedge clk)
    clk_edge_count++;

  function automatic bit ring_in_reset_window();
    return ring_cycle >= ring_fall_cycle + RING_RESET_ENTRY_CYCLES &&
           (ring_reset_asserted || ring_cycle < ring_rise_cycle + 2);
  endfunction

  function automatic bit ring_near_reset();
    return ring_reset_asserted || ring_cycle < ring_rise_cycle + RING_RESET_EXIT_CYCLES;
  endfunction

  // Record the core state that holds after the coming clk edge
  task automatic record_core_state(input bit operand_transfer, input bit reserved_code);
    int index;
    int edge_index;
    bit in_reset;
    bit owed;
    edge_index = clk_edge_count + 1;
    in_reset = core_near_reset() && cycle >= core_fall_cycle + 3;

    // Model the sticky format error
    format_error_unsure = 1'b0;
    if (in_reset) begin
      format_error_model = 1'b0;
      format_error_since_reset = 1'b0;
    end
    else begin
      if (clear_edge >= 0 && (edge_index == clear_edge || edge_index == clear_edge + 1))
        format_error_unsure = 1'b1;
      if (clear_edge >= 0 && edge_index == clear_edge + 1) begin
        format_error_model = 1'b0;
        clear_edge = -1;
      end
      if (operand_transfer && reserved_code) begin
        format_error_model = 1'b1;
        format_error_since_reset = 1'b1;
      end
    end

    index = history_next % HISTORY;
    history_next++;
    history_time[index] = $realtime + clk_low_ns;
    owed = result_next < result_total && accept_cycle[int'(result_word(result_next, 0))] >= 0;
    if (core_near_reset() && cycle < core_fall_cycle + 3) begin
      history_count_low[index] = 0;
      history_count_high[index] = warp_count_expected & 16'hFFFF;
      history_error_low[index] = 1'b0;
      history_error_high[index] = 1'b1;
      history_busy_low[index] = 1'b0;
      history_busy_high[index] = 1'b1;
    end
    else if (in_reset) begin
      history_count_low[index] = 0;
      history_count_high[index] = 0;
      history_error_low[index] = 1'b0;
      history_error_high[index] = 1'b0;
      history_busy_low[index] = 1'b0;
      history_busy_high[index] = 1'b0;
    end
    else begin
      history_count_low[index] = warp_count_expected & 16'hFFFF;
      history_count_high[index] = warp_count_expected & 16'hFFFF;
      history_error_low[index] = format_error_model && !format_error_unsure;
      history_error_high[index] = format_error_model || format_error_unsure;
      history_busy_low[index] = owed || operand_transfer || quiet_working < 8;
      history_busy_high[index] = owed || operand_transfer || quiet_working < 40 || cycle < core_rise_cycle + 40;
    end
  endtask

  // Age after a core reset began from which a read holds no value from before it
  function automatic real fresh_after_reset_ns();
    return CORE_STATUS_RING_CYCLES * RING_PERIOD_NS + (CORE_STATUS_CLK_CYCLES + 3) * clk_period_ns;
  endfunction

  // Check a snapshot field against the core states in its age window
  function automatic bit snapshot_matches(input real edge_r, input bit check_count, input int count,
                                          input bit check_status, input bit error, input bit busy);
    real oldest;
    oldest = edge_r - (SNAPSHOT_RING_CYCLES * RING_PERIOD_NS + SNAPSHOT_CLK_CYCLES * clk_period_ns) - 0.01;
    for (int k = 1; k <= HISTORY && k <= history_next; k++) begin
      int index;
      index = (history_next - k) % HISTORY;
      if (history_time[index] > edge_r)
        continue;
      if (history_time[index] < oldest)
        break;
      if (check_count && (count < history_count_low[index] || count > history_count_high[index]))
        continue;
      if (check_status && (error < history_error_low[index] || error > history_error_high[index] ||
                           busy < history_busy_low[index] || busy > history_busy_high[index]))
        continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Expected core_in_reset: 1 or 0 when the pin held still long enough, 2 when either is allowed
  function automatic int expected_core_in_reset(input real edge_r);
    real settle;
    settle = CORE_STATUS_RING_CYCLES * RING_PERIOD_NS + (CORE_STATUS_CLK_CYCLES + 5) * clk_period_ns;
    if (!rst_n && core_fall_time <= edge_r - settle)
      return 1;
    if (rst_n && core_rise_time <= edge_r - settle)
      return 0;
    return 2;
  endfunction

  // Ring cycle, at the falling edge of ring_clk
  task automatic ring_step();
    ring_cycle++;

    // Drive a reset of the ring alone
    if (ring_reset_left > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left--;
      if (ring_reset_left == 0)
        ring_release_pending = 1'b1;
    end
    else if (ring_release_pending) begin
      ring_release_pending = 1'b0;
      ring_rst_n = 1'b1;
    end

    // Follow the ring reset pin, which the core side may drive too
    if (!ring_rst_n && !ring_reset_asserted) begin
      ring_reset_asserted = 1'b1;
      ring_fall_cycle = ring_cycle;
      ring_fall_time = ring_with_core ? core_fall_time : $realtime;
      ring_frame_cut = ring_busy;
      ring_expect_queue.delete();
      ring_send_queue.delete();
      mode_model = 2'b00;
      if (hold_until_edge > clk_edges_before($realtime) + 1)
        hold_until_edge = clk_edges_before($realtime) + 1;
    end
    else if (ring_rst_n && ring_reset_asserted) begin
      ring_reset_asserted = 1'b0;
      ring_rise_cycle = ring_cycle;
      ring_resets_done++;
    end


    // Check the node output
    if (ring_in_reset_window() && ring_out_valid)
      fail($sformatf("ring cycle %0d: ring_out_valid high while the ring is in reset", ring_cycle));
    if (!ring_out_valid && ring_out_data !== 8'h00 && ring_resets_done > 0 &&
        !(ring_reset_asserted && ring_cycle < ring_fall_cycle + RING_RESET_ENTRY_CYCLES))
      fail($sformatf("ring cycle %0d: ring_out_data %02h while ring_out_valid is 0", ring_cycle, ring_out_data));
    while (ring_expect_queue.size() > 0 && ring_expect_queue[0] < ring_cycle) begin
      fail($sformatf("ring cycle %0d: symbol sent in cycle %0d did not come back one cycle later",
                     ring_cycle, ring_expect_queue[0] - 1));
      void'(ring_expect_queue.pop_front());
    end
    if (ring_out_valid && !ring_near_reset() && ring_resets_done > 0 && ring_cycle > ring_ignore_until) begin
      if (ring_expect_queue.size() > 0 && ring_expect_queue[0] == ring_cycle) begin
        void'(ring_expect_queue.pop_front());
        ring_answer_queue.push_back(ring_out_data);
        ring_symbols_checked++;
      end
      else begin
        fail($sformatf("ring cycle %0d: ring_out_valid with no symbol sent the cycle before", ring_cycle));
      end
    end

    // Send the next symbol
    if (ring_send_queue.size() > 0 && ring_send_queue[0][8]) begin
      logic [8:0] symbol;
      symbol = ring_send_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = symbol[7:0];
      if (ring_frame_symbol < 4) begin
        ring_symbol_time[ring_frame_symbol] = $realtime;
        ring_frame_bytes[ring_frame_symbol] = symbol[7:0];
      end

      // Apply a write to the models at its edge W, the ring_clk edge that takes the data-high symbol
      if (ring_frame_symbol == 3 && ring_frame_bytes[0] == 8'd0 && ring_frame_bytes[1][CMD_WRITE] &&
          !ring_near_reset() && ring_rst_n)
        note_write_effect(int'(ring_frame_bytes[1][3:0]), {symbol[7:0], ring_frame_bytes[2]},
                          $realtime + RING_PERIOD_NS / 2.0);
      ring_frame_symbol++;
      if (!ring_near_reset() && ring_rst_n && ring_reset_left == 0) begin
        ring_expect_queue.push_back(ring_cycle + 1);
      end
      else begin
        ring_frame_in_reset = 1'b1;
        ring_ignore_until = ring_cycle + 1;
      end
    end
    else begin
      if (ring_send_queue.size() > 0)
        void'(ring_send_queue.pop_front());
      ring_in_valid = 1'b0;
      ring_noise = {ring_noise[6:0], ring_noise[7] ^ ring_noise[5] ^ ring_noise[4] ^ ring_noise[3]};
      ring_in_data = ring_noise;
    end
  endtask

  always @(negedge ring_clk)
    if (engine_on && !run_finished)
      ring_step();

  // Send one frame and collect what comes back
  // A frame cut by a ring reset returns with answered = 0. Every symbol otherwise comes back exactly one
  // ring_clk cycle after it was sent.
  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] data,
                            output logic [7:0] back [4], output bit answered, output real edge_r,
                            output real edge_w);
    int waited;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    ring_answer_queue.delete();
    ring_frame_cut = 1'b0;
    ring_frame_in_reset = 1'b0;
    ring_frame_symbol = 0;
    ring_send_queue.push_back({1'b1, hop});
    ring_send_queue.push_back({1'b1, command});
    ring_send_queue.push_back({1'b1, data[7:0]});
    ring_send_queue.push_back({1'b1, data[15:8]});
    ring_send_queue.push_back(9'h000);
    waited = 0;
    while (ring_answer_queue.size() < 4 && !ring_frame_cut && waited < 16 && !run_finished) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = ring_answer_queue.size() == 4 && !ring_frame_cut && !ring_frame_in_reset;
    if (!answered && !ring_frame_cut && !ring_frame_in_reset)
      fail($sformatf("ring cycle %0d: frame %02h %02h %04h got no answer", ring_cycle, hop, command, data));
    for (int k = 0; k < 4; k++)
      back[k] = (k < ring_answer_queue.size()) ? ring_answer_queue[k] : 8'h00;
    edge_r = ring_symbol_time[1] + RING_PERIOD_NS / 2.0;
    edge_w = ring_symbol_time[3] + RING_PERIOD_NS / 2.0;
    while (ring_send_queue.size() > 0)
      @(posedge ring_clk);
    ring_busy = 1'b0;
  endtask

  // Check the hop, command and echoed data of an answer
  task automatic check_frame_answer(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] data,
                                    input logic [7:0] back [4], input bit expect_error);
    logic [7:0] expected_command;
    if (back[0] !== hop - 8'd1)
      fail($sformatf("ring: hop %02h came back as %02h, expected %02h", hop, back[0], hop - 8'd1));
    if (hop == 8'd0) begin
      expected_command = command;
      expected_command[CMD_ACK] = 1'b1;
      expected_command[CMD_ERROR] = expect_error;
    end
    else begin
      expected_command = command;
    end
    if (back[1] !== expected_command)
      fail($sformatf("ring: command %02h to hop %02h came back as %02h, expected %02h",
                     command, hop, back[1], expected_command));
    if ((hop != 8'd0 || command[CMD_WRITE]) && {back[3], back[2]} !== data)
      fail($sformatf("ring: data %04h of command %02h hop %02h came back as %04h",
                     data, command, hop, {back[3], back[2]}));
    ring_frames_checked++;
  endtask

  // Write a register
  task automatic ring_write(input int address, input logic [15:0] value, output bit done, output real edge_w);
    logic [7:0] command;
    logic [7:0] back [4];
    real edge_r;
    command = 8'(address) | (8'd1 << CMD_WRITE);
    ring_frame(8'd0, command, value, back, done, edge_r, edge_w);
    if (!done)
      return;
    check_frame_answer(8'd0, command, value, back, address != REG_MODE && address != REG_STATUS);
  endtask

  // Apply the effect of a completed write to the models
  task automatic note_write_effect(input int address, input logic [15:0] value, input real edge_w);
    int w_edges;
    w_edges = clk_edges_before(edge_w);
    if (address == REG_MODE) begin
      if (value[1] && !mode_model[1]) begin
        hold_from_edge = w_edges + HOLD_LAST_TRANSFER_EDGE + 1;
        hold_until_edge = 1 << 30;
      end
      if (!value[1] && mode_model[1]) begin
        hold_until_edge = w_edges + HOLD_LAST_TRANSFER_EDGE + 1;
        hold_release_edge = hold_until_edge;
      end
      mode_model = value[1:0];
    end
    if (address == REG_STATUS && value[0])
      clear_edge = w_edges + CLEAR_DONE_EDGE - 1;
  endtask

  // Number of clk rising edges at or before a time
  function automatic int clk_edges_before(input real at_time);
    real first_edge;
    first_edge = 0.001 + clk_low_ns;
    if (at_time < first_edge - 0.0001)
      return 0;
    return $rtoi($floor((at_time - first_edge) / clk_period_ns + 0.0001)) + 1;
  endfunction

  function automatic bit hold_active(input int edge_index);
    return edge_index >= hold_from_edge && edge_index < hold_until_edge;
  endfunction

  // Read a register and check it against its model
  task automatic ring_read(input int address, output logic [15:0] value, output bit done);
    logic [7:0] command;
    logic [7:0] back [4];
    real edge_r;
    real edge_w;
    int in_reset;
    command = 8'(address);
    ring_frame(8'd0, command, 16'hA55A, back, done, edge_r, edge_w);
    value = {back[3], back[2]};
    if (!done)
      return;
    check_frame_answer(8'd0, command, 16'hA55A, back, address > REG_WARP_COUNT);
    case (address)
      REG_MODE: begin
        if (value !== {14'd0, mode_model})
          fail($sformatf("ring: MODE read %04h, expected %04h", value, mode_model));
      end
      REG_STATUS: begin
        in_reset = expected_core_in_reset(edge_r);
        if (value[15:3] !== '0)
          fail($sformatf("ring: STATUS read %04h has unused bits set", value));
        if (in_reset != 2 && value[1] != in_reset[0])
          fail($sformatf("ring: STATUS.core_in_reset read %0d, expected %0d", value[1], in_reset));
        if (value[1] && value[2:0] != 3'b010)
          fail($sformatf("ring: STATUS read %04h with core_in_reset, expected format_error and busy 0", value));
        if (edge_r >= core_fall_time + fresh_after_reset_ns() && value[0] && !format_error_since_reset)
          fail("ring: STATUS.format_error from before a core reset");
        if (!value[1] && !snapshot_matches(edge_r, 1'b0, 0, 1'b1, value[0], value[2]))
          fail($sformatf("ring: STATUS read %04h (format_error %0d, busy %0d) matches no core state in its window",
                         value, value[0], value[2]));
      end
      REG_WARP_COUNT: begin
        if (edge_r >= core_fall_time + fresh_after_reset_ns() && int'(value) > warp_count_expected)
          fail($sformatf("ring: WARP_COUNT read %0d after a core reset, only %0d warps since", value,
                         warp_count_expected));
        if (!snapshot_matches(edge_r, 1'b1, int'(value), 1'b0, 1'b0, 1'b0))
          fail($sformatf("ring: WARP_COUNT read %0d matches no count in its window (bench count %0d)",
                         value, warp_count_expected & 16'hFFFF));
      end
      default: begin
        if (value !== 16'h0000)
          fail($sformatf("ring: read of address %0d returned %04h, expected 0", address, value));
      end
    endcase
  endtask

  // Apply a reset of the ring alone and wait until a frame may be sent
  task automatic ring_reset(input int ring_cycles);
    ring_reset_left = ring_cycles;
    @(posedge ring_clk);
    while ((ring_reset_left > 0 || ring_release_pending || ring_reset_asserted ||
            ring_cycle < ring_rise_cycle + RING_RESET_EXIT_CYCLES - 1) && !run_finished)
      @(posedge ring_clk);
  endtask
