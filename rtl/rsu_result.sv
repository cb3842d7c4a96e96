// Result assembly

module rsu_result
  import rsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     reset_ahead,
  input  logic                     reset_pin_n, // raw pin, checks only
  input  logic                     scan_en,

  input  logic                     result_ready,
  output logic                     result_valid,
  output logic [32*WARP_LANES-1:0] result_data,
  output logic [WARP_LANES-1:0]    result_mask,

  input  logic                     out_valid,
  input  logic                     out_last,
  input  logic                     out_slot,
  input  logic                     out_spill,
  input  logic [32*BEAT_LANES-1:0] tile_data,
  input  logic [BEAT_LANES-1:0]    tile_mask,
  input  logic [TILES-1:0]         tile_valid,
  output logic [32*BEAT_LANES-1:0] first_beat_data,

  output logic                     stall_north,
  output logic [TILES/2-1:0]       stall_column,
  output logic                     stall_east
);

  localparam int SLOTS = 2;
  localparam int COLUMNS = TILES / 2;

  logic                     result_load;
  logic                     load_now;
  logic [SLOTS-1:0]         hold_load;
  logic [32*BEAT_LANES-1:0] hold_data;
  logic [BEAT_LANES-1:0]    hold_mask;
  logic                     result_clk;
  logic [32*WARP_LANES-1:0] result_data_q;
  logic [WARP_LANES-1:0]    result_mask_q;
  logic                     valid_north;
  logic                     valid_east;
  logic                     valid_south;
  logic                     stall_south;
  logic [COLUMNS-1:0]       valid_column;

  // Load the result register with the last beat of a warp that makes a transfer
  assign result_load = out_valid && out_last && !out_spill;

  // Ready and valid copies, one beside each group of stalled registers
  rsu_ready_copy u_ready_north (
    .clk          (clk),
    .reset        (reset),
    .reset_ahead  (reset_ahead),
    .result_ready (result_ready),
    .result_load  (result_load),
    .valid        (valid_north),
    .stall        (stall_north)
  );

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    rsu_ready_copy u_ready_column (
      .clk          (clk),
      .reset        (reset),
      .reset_ahead  (reset_ahead),
      .result_ready (result_ready),
      .result_load  (result_load),
      .valid        (valid_column[c]),
      .stall        (stall_column[c])
    );
  end

  rsu_ready_copy u_ready_east (
    .clk          (clk),
    .reset        (reset),
    .reset_ahead  (reset_ahead),
    .result_ready (result_ready),
    .result_load  (result_load),
    .valid        (valid_east),
    .stall        (stall_east)
  );

  rsu_ready_copy u_ready_south (
    .clk          (clk),
    .reset        (reset),
    .reset_ahead  (reset_ahead),
    .result_ready (result_ready),
    .result_load  (result_load),
    .valid        (valid_south),
    .stall        (stall_south)
  );

  // Hold the first beat of each staging slot, also for a spill or flush, whose
  // last beat then takes it to the scratchpad. These gates and the result gate
  // ignore the force, because the registers have no hold path.
  for (genvar s = 0; s < SLOTS; s++) begin : g_hold
    logic                     gated_clk;
    logic [32*BEAT_LANES-1:0] data_q;
    logic [BEAT_LANES-1:0]    mask_q;

    assign hold_load[s] = out_valid && !out_last && out_slot == 1'(s) && !stall_south;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= tile_data;
      mask_q <= tile_mask;
    end
  end

  assign hold_data = out_slot ? g_hold[1].data_q : g_hold[0].data_q;
  assign hold_mask = out_slot ? g_hold[1].mask_q : g_hold[0].mask_q;

  // Result register, unchanged while empty, stalled or in reset
  assign load_now = result_load && !stall_south && !reset && !reset_ahead;

  rsu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load_now),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data_q <= {tile_data, hold_data};
    result_mask_q <= {tile_mask, hold_mask};
  end

  assign first_beat_data = hold_data;
  assign result_valid = valid_south;
  assign result_data = result_data_q;
  assign result_mask = result_mask_q;

  // Every copy holds the same state, and the tiles run in step with the tags
  result_copies_agree: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pin_n !== 1'b1) (valid_north == valid_south) && (valid_east == valid_south) && (valid_column == {COLUMNS{valid_south}}));
  result_tiles_in_step: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pin_n !== 1'b1) tile_valid == {TILES{out_valid}});

endmodule
