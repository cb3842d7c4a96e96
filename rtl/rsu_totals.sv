// Pass totals lanes of a tile

module rsu_totals
  import rsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_pin_n, // raw pin, checks only
  input  logic        stall,
  input  logic        clock_gate_force,
  input  logic        scan_en,
  input  logic [2:0]  tile_index,
  input  logic [1:0]  write_valid,
  input  logic [9:0]  write_lane,
  input  logic [63:0] write_value,
  input  logic        capture,
  input  logic        capture_index,
  output logic [63:0] flush_data
);

  localparam int SLOTS = BEATS * LANES_PER_TILE;

  logic [31:0] lane_value [SLOTS];

  // Totals lanes 2t, 2t+1, 16+2t and 17+2t
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_lane
    localparam logic [1:0] SLOT = 2'(slot);

    logic [4:0]  lane_number;
    logic [1:0]  hit;
    logic        lane_clock;
    logic [31:0] value;

    assign lane_number = {SLOT[1], tile_index, SLOT[0]};
    assign hit[0] = write_valid[0] && write_lane[4:0] == lane_number;
    assign hit[1] = write_valid[1] && write_lane[9:5] == lane_number;

    // Leave the force out of this gate, because a lane has no hold path and must clock only on a write.
    rsu_clock_gate u_gate (
      .clk        (clk),
      .enable     ((!stall && (|hit)) || rst),
      .test_enable(scan_en),
      .gated_clk  (lane_clock)
    );

    // Port 0 carries the newer total when both ports write one lane
    always_ff @(posedge lane_clock) begin
      if (rst) value <= '0;
      else if (hit[0]) value <= write_value[31:0];
      else value <= write_value[63:32];
    end

    assign lane_value[slot] = value;

    a_stall_holds_lane: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1) stall |=> $stable(value));
  end

  // Capture the beat's two lanes for a flush
  logic        side_clock;
  logic [63:0] side_value;

  assign flush_data = side_value;

  rsu_clock_gate u_side_gate (
    .clk        (clk),
    .enable     ((capture && !stall) || rst || clock_gate_force),
    .test_enable(scan_en),
    .gated_clk  (side_clock)
  );

  always_ff @(posedge side_clock) begin
    if (capture_index) side_value <= {lane_value[3], lane_value[2]};
    else side_value <= {lane_value[1], lane_value[0]};
  end

endmodule
