// Control ring node

module rsu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_reset_pin_n, // raw pin, checks only
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        reset_pin_n, // raw pin, checks only
  output logic        core_clock_gate_force,
  output logic        core_accept_hold,
  input  logic        core_format_error,
  input  logic        core_busy,
  input  logic [15:0] core_warp_count,
  output logic        core_error_clear
);

  // Register addresses
  localparam logic [3:0] ADDRESS_MODE = 4'd0;
  localparam logic [3:0] ADDRESS_STATUS = 4'd1;
  localparam logic [3:0] ADDRESS_WARP_COUNT = 4'd2;

  // Command symbol bits
  localparam int COMMAND_WRITE = 4;
  localparam int COMMAND_ERROR = 6;
  localparam int COMMAND_ACK = 7;

  // Symbol positions in a frame
  localparam logic [2:0] SYMBOL_HOP = 3'd0;
  localparam logic [2:0] SYMBOL_COMMAND = 3'd1;
  localparam logic [2:0] SYMBOL_DATA_LOW = 3'd2;
  localparam logic [2:0] SYMBOL_DATA_HIGH = 3'd3;
  localparam logic [2:0] SYMBOL_PAST_END = 3'd4;

  // Snapshot fields
  localparam int SNAPSHOT_WIDTH = 18;
  localparam int SNAPSHOT_BUSY = 16;
  localparam int SNAPSHOT_FORMAT_ERROR = 17;

  logic                      symbol_valid;
  logic [2:0]                symbol_index;
  logic                      frame_target;
  logic                      frame_write;
  logic [3:0]                frame_address;
  logic [15:0]               read_data;
  logic [1:0]                write_data;
  logic                      frame_end_write;
  logic [3:0]                command_address;
  logic                      command_write;
  logic                      command_error;
  logic [15:0]               register_value;
  logic [7:0]                next_out_data;
  logic [1:0]                mode;
  logic                      ring_clear;
  logic                      core_reset_status;
  logic                      ring_core_in_reset;
  logic [SNAPSHOT_WIDTH-1:0] core_snapshot;
  logic [SNAPSHOT_WIDTH-1:0] ring_snapshot;
  logic                      status_busy;
  logic                      status_format_error;
  logic [15:0]               status_warp_count;

  assign symbol_valid = ring_in_valid && !ring_rst;

  // Count symbols within a burst
  always_ff @(posedge ring_clk) begin
    if (!symbol_valid) begin
      symbol_index <= SYMBOL_HOP;
    end else if (symbol_index != SYMBOL_PAST_END) begin
      symbol_index <= symbol_index + 3'd1;
    end
  end

  // Decode the command symbol
  assign command_address = ring_in_data[3:0];
  assign command_write = ring_in_data[COMMAND_WRITE];
  assign command_error = (command_address > ADDRESS_WARP_COUNT)
                      || (command_write && command_address == ADDRESS_WARP_COUNT);

  // Select the register to read. The core fields read as zero while the core is in reset, also in the
  // one cycle before the snapshot itself is cleared.
  assign status_busy = ring_snapshot[SNAPSHOT_BUSY] && !ring_core_in_reset;
  assign status_format_error = ring_snapshot[SNAPSHOT_FORMAT_ERROR] && !ring_core_in_reset;
  assign status_warp_count = ring_core_in_reset ? 16'd0 : ring_snapshot[15:0];

  always_comb begin
    case (command_address)
      ADDRESS_MODE: begin
        register_value = {14'd0, mode};
      end
      ADDRESS_STATUS: begin
        register_value = {13'd0, status_busy, ring_core_in_reset, status_format_error};
      end
      ADDRESS_WARP_COUNT: begin
        register_value = status_warp_count;
      end
      default: begin
        register_value = 16'd0;
      end
    endcase
  end

  // Keep the frame state
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_target <= 1'b0;
      frame_write <= 1'b0;
    end else if (symbol_valid && symbol_index == SYMBOL_HOP) begin
      frame_target <= ring_in_data == 8'd0;
    end else if (symbol_valid && symbol_index == SYMBOL_COMMAND) begin
      frame_write <= command_write;
    end
  end

  // Take both read bytes in one cycle so that a read never mixes two snapshots
  always_ff @(posedge ring_clk) begin
    if (symbol_valid && symbol_index == SYMBOL_COMMAND) begin
      frame_address <= command_address;
      read_data <= register_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (symbol_valid && symbol_index == SYMBOL_DATA_LOW) begin
      write_data <= ring_in_data[1:0];
    end
  end

  // Modify the symbols of a frame for this node
  always_comb begin
    next_out_data = ring_in_data;
    case (symbol_index)
      SYMBOL_HOP: begin
        next_out_data = ring_in_data - 8'd1;
      end
      SYMBOL_COMMAND: begin
        if (frame_target) begin
          next_out_data[COMMAND_ACK] = 1'b1;
          next_out_data[COMMAND_ERROR] = command_error;
        end
      end
      SYMBOL_DATA_LOW: begin
        if (frame_target && !frame_write) begin
          next_out_data = read_data[7:0];
        end
      end
      SYMBOL_DATA_HIGH: begin
        if (frame_target && !frame_write) begin
          next_out_data = read_data[15:8];
        end
      end
      default: begin
        next_out_data = ring_in_data;
      end
    endcase
  end

  // Drive the ring output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_valid ? next_out_data : 8'd0;
    end
  end

  // Write at the last symbol of a full frame
  assign frame_end_write = symbol_valid && symbol_index == SYMBOL_DATA_HIGH && frame_target && frame_write;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mode <= 2'b00;
    end else if (frame_end_write && frame_address == ADDRESS_MODE) begin
      mode <= write_data;
    end
  end

  assign ring_clear = frame_end_write && frame_address == ADDRESS_STATUS && write_data[0];

  // Send the mode bits to the core
  rsu_sync u_clock_gate_force_sync (
    .clk      (clk),
    .async_in (mode[0]),
    .sync_out (core_clock_gate_force)
  );

  rsu_sync u_accept_hold_sync (
    .clk      (clk),
    .async_in (mode[1]),
    .sync_out (core_accept_hold)
  );

  // Send the error clear to the core
  rsu_ring_clear_crossing u_clear_crossing (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_reset_pin_n (ring_reset_pin_n),
    .ring_clear       (ring_clear),
    .clk              (clk),
    .core_rst         (core_rst),
    .reset_pin_n      (reset_pin_n),
    .core_clear       (core_error_clear)
  );

  // Report the core reset to the ring
  always_ff @(posedge clk) begin
    core_reset_status <= core_rst;
  end

  rsu_sync u_core_in_reset_sync (
    .clk      (ring_clk),
    .async_in (core_reset_status),
    .sync_out (ring_core_in_reset)
  );

  // Bring the status and count to the ring
  assign core_snapshot = {core_format_error, core_busy, core_warp_count};

  rsu_ring_handshake #(
    .WIDTH (SNAPSHOT_WIDTH)
  ) u_status_handshake (
    .clk                (clk),
    .core_rst           (core_rst),
    .reset_pin_n        (reset_pin_n),
    .core_value         (core_snapshot),
    .ring_clk           (ring_clk),
    .ring_core_in_reset (ring_core_in_reset),
    .ring_value         (ring_snapshot)
  );

  // Check the ring port
  no_output_in_reset: assert property (@(posedge ring_clk) ring_rst |=> !ring_out_valid);

  one_cycle_latency: assert property (@(posedge ring_clk) !ring_rst |=> ring_out_valid == $past(ring_in_valid));

  write_only_at_frame_end: assert property (
    @(posedge ring_clk) disable iff (ring_reset_pin_n !== 1'b1) frame_end_write |-> $past(symbol_valid, 3) && $past(symbol_index, 3) == SYMBOL_HOP);

endmodule
