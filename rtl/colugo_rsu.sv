// Colugo-RSU top

module colugo_rsu
  import rsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  input  logic                     operand_valid,
  output logic                     operand_ready,
  input  logic [32*WARP_LANES-1:0] operand_data,
  input  logic [WARP_LANES-1:0]    operand_active,
  input  logic [WARP_LANES-1:0]    operand_segment,
  input  logic [31:0]              operand_desc,

  output logic                     result_valid,
  input  logic                     result_ready,
  output logic [32*WARP_LANES-1:0] result_data,
  output logic [WARP_LANES-1:0]    result_mask,

  input  logic                     ring_in_valid,
  input  logic [7:0]               ring_in_data,
  output logic                     ring_out_valid,
  output logic [7:0]               ring_out_data,

  input  logic                     scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  localparam int COLUMNS = TILES / 2;
  localparam logic [ELEMENT_BITS-1:0] ELEMENT_EMPTY = {1'b0, 1'b1, 32'h0000_0000};

  // Resets
  logic             core_reset;
  logic             ring_reset;
  logic             north_reset_q;
  logic             south_reset_q;
  logic             east_reset_q;
  logic             west_reset_q;
  logic [TILES-1:0] tile_reset_q;

  // Ring node
  logic        clock_gate_force;
  logic        accept_hold;
  logic        error_clear;
  logic        format_error;
  logic [15:0] warp_count;
  logic        busy_q;

  // Stall copies
  logic               stall_north;
  logic [COLUMNS-1:0] stall_column;
  logic               stall_east;

  // Scratchpad read
  logic       read_valid;
  logic       read_valid_next;
  logic       read_slot;
  logic [7:0] read_entry;

  // Beat broadcast
  logic                     beat_valid;
  logic                     beat_slot;
  logic                     beat_index;
  logic [1:0]               beat_kind;
  logic [1:0]               beat_format;
  logic [2:0]               beat_function;
  logic                     beat_fill;
  logic [1:0]               beat_chain;
  logic                     beat_first;
  logic                     beat_keep_total;
  logic                     beat_spill;
  logic [7:0]               beat_entry;
  logic [32*BEAT_LANES-1:0] beat_data;
  logic [BEAT_LANES-1:0]    beat_active;
  logic [BEAT_LANES-1:0]    beat_segment;
  logic [BEAT_LANES-1:0]    beat_mask;
  logic [TILES-1:0]         bank_slot;
  logic [TILES-1:0]         bank_index;
  logic [TILES-1:0]         bank_from_read;

  // Sequencer
  logic [ELEMENT_BITS-2:0] carry;
  logic [1:0]              total_write_valid;
  logic [9:0]              total_write_lane;
  logic [63:0]             total_write_value;
  logic                    spill_last_next;
  logic                    out_valid;
  logic                    out_last;
  logic                    out_slot;
  logic                    out_spill;
  logic [7:0]              out_entry;

  // Tiles and banks
  logic [ELEMENT_BITS-1:0]  link_l1 [TILES];
  logic [ELEMENT_BITS-1:0]  link_l2 [TILES];
  logic [ELEMENT_BITS-1:0]  link_l3 [TILES];
  logic [ELEMENT_BITS-1:0]  link_l4 [TILES];
  logic [ELEMENT_BITS-1:0]  last_tile_total;
  logic [32*BEAT_LANES-1:0] tile_result_data;
  logic [32*BEAT_LANES-1:0] first_beat_data;
  logic [BEAT_LANES-1:0]    tile_result_mask;
  logic [TILES-1:0]         tile_result_valid;
  logic [63:0]              fill_data [TILES];
  logic [TILES-1:0]         bank_busy;

  // Busy flags
  logic staging_busy;
  logic sequencer_busy;

  // Only tile 7 returns the beat total, and the top's own scan chains are stitched in the flow
  logic [ELEMENT_BITS-1:0]  unused_beat_total [TILES-1];
  logic [3:0]               unused_scan_in;

  // Synchronize the resets
  rsu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_en     (scan_en),
    .rst         (core_reset)
  );

  rsu_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_en     (scan_en),
    .rst         (ring_reset)
  );

  // Register the core reset once more beside each band and tile
  always_ff @(posedge clk) begin
    north_reset_q <= core_reset;
    south_reset_q <= core_reset;
    east_reset_q <= core_reset;
    west_reset_q <= core_reset;
    tile_reset_q <= {TILES{core_reset}};
  end

  // Control ring
  rsu_ring_node u_ring_node (
    .ring_clk              (ring_clk),
    .ring_rst              (ring_reset),
    .ring_reset_pin_n      (ring_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .clk                   (clk),
    .core_rst              (west_reset_q),
    .reset_pin_n           (rst_n),
    .core_clock_gate_force (clock_gate_force),
    .core_accept_hold      (accept_hold),
    .core_format_error     (format_error),
    .core_busy             (busy_q),
    .core_warp_count       (warp_count),
    .core_error_clear      (error_clear)
  );

  // Mark a warp anywhere in the unit
  always_ff @(posedge clk) begin
    if (west_reset_q) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= staging_busy || sequencer_busy || result_valid || |bank_busy;
    end
  end

  // Operand staging
  rsu_staging u_staging (
    .clk              (clk),
    .reset            (north_reset_q),
    .reset_ahead      (core_reset),
    .reset_pin_n      (rst_n),
    .stall            (stall_north),
    .clock_gate_force (clock_gate_force),
    .scan_en          (scan_en),
    .accept_hold      (accept_hold),
    .error_clear      (error_clear),
    .operand_valid    (operand_valid),
    .operand_ready    (operand_ready),
    .operand_data     (operand_data),
    .operand_active   (operand_active),
    .operand_segment  (operand_segment),
    .operand_desc     (operand_desc),
    .result_ready     (result_ready),
    .result_load      (out_valid && out_last && !out_spill),
    .spill_write      (out_valid && out_last && out_spill),
    .read_valid       (read_valid),
    .read_valid_next  (read_valid_next),
    .read_slot        (read_slot),
    .read_entry       (read_entry),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_index       (beat_index),
    .beat_kind        (beat_kind),
    .beat_format      (beat_format),
    .beat_function    (beat_function),
    .beat_fill        (beat_fill),
    .beat_chain       (beat_chain),
    .beat_first       (beat_first),
    .beat_keep_total  (beat_keep_total),
    .beat_spill       (beat_spill),
    .beat_entry       (beat_entry),
    .beat_data        (beat_data),
    .beat_active      (beat_active),
    .beat_segment     (beat_segment),
    .beat_mask        (beat_mask),
    .bank_slot        (bank_slot),
    .bank_index       (bank_index),
    .bank_from_read   (bank_from_read),
    .format_error     (format_error),
    .warp_count       (warp_count),
    .busy             (staging_busy)
  );

  // Pass sequencer
  rsu_sequencer u_sequencer (
    .clk               (clk),
    .reset             (east_reset_q),
    .reset_pin_n       (rst_n),
    .stall             (stall_east),
    .clock_gate_force  (clock_gate_force),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_slot         (beat_slot),
    .beat_index        (beat_index),
    .beat_kind         (beat_kind),
    .beat_format       (beat_format),
    .beat_function     (beat_function),
    .beat_chain        (beat_chain),
    .beat_first        (beat_first),
    .beat_keep_total   (beat_keep_total),
    .beat_spill        (beat_spill),
    .beat_entry        (beat_entry),
    .beat_total        (last_tile_total),
    .carry_out         (carry),
    .total_write_valid (total_write_valid),
    .total_write_lane  (total_write_lane),
    .total_write_value (total_write_value),
    .spill_last_next   (spill_last_next),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_slot          (out_slot),
    .out_spill         (out_spill),
    .out_entry         (out_entry),
    .busy              (sequencer_busy)
  );

  // Result side
  rsu_result u_result (
    .clk              (clk),
    .reset            (south_reset_q),
    .reset_ahead      (core_reset),
    .reset_pin_n      (rst_n),
    .scan_en          (scan_en),
    .result_ready     (result_ready),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_mask      (result_mask),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_slot         (out_slot),
    .out_spill        (out_spill),
    .tile_data        (tile_result_data),
    .tile_mask        (tile_result_mask),
    .tile_valid       (tile_result_valid),
    .first_beat_data  (first_beat_data),
    .stall_north      (stall_north),
    .stall_column     (stall_column),
    .stall_east       (stall_east)
  );

  // Lane tiles, column c holding tiles 2c and 2c+1

  rsu_tile u_tile0 (
    .clk               (clk),
    .rst               (tile_reset_q[0]),
    .reset_pin_n       (rst_n),
    .stall             (stall_column[0]),
    .clock_gate_force  (clock_gate_force),
    .tile_index        (3'd0),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_kind         (beat_kind),
    .beat_format       (beat_format),
    .beat_function     (beat_function),
    .beat_fill         (beat_fill),
    .beat_data         (beat_data[63:0]),
    .fill_data         (fill_data[0]),
    .beat_active       (beat_active[1:0]),
    .beat_segment      (beat_segment[1:0]),
    .beat_mask         (beat_mask[1:0]),
    .link_l1_in        (ELEMENT_EMPTY),
    .link_l1_out       (link_l1[0]),
    .link_l2_in        (ELEMENT_EMPTY),
    .link_l2_out       (link_l2[0]),
    .link_l3_in        (ELEMENT_EMPTY),
    .link_l3_out       (link_l3[0]),
    .link_l4_in        (ELEMENT_EMPTY),
    .link_l4_out       (link_l4[0]),
    .beat_total        (unused_beat_total[0]),
    .carry_in          (carry),
    .total_write_valid (total_write_valid),
    .total_write_lane  (total_write_lane),
    .total_write_value (total_write_value),
    .result_valid      (tile_result_valid[0]),
    .result_data       (tile_result_data[63:0]),
    .result_mask       (tile_result_mask[1:0])
  );

  rsu_tile u_tile1 (
    .clk               (clk),
    .rst               (tile_reset_q[1]),
    .reset_pin_n       (rst_n),
    .stall             (stall_column[0]),
    .clock_gate_force  (clock_gate_force),
    .tile_index        (3'd1),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_kind         (beat_kind),
    .beat_format       (beat_format),
    .beat_function     (beat_function),
    .beat_fill         (beat_fill),
    .beat_data         (beat_data[127:64]),
    .fill_data         (fill_data[1]),
    .beat_active       (beat_active[3:2]),
    .beat_segment      (beat_segment[3:2]),
    .beat_mask         (beat_mask[3:2]),
    .link_l1_in        (link_l1[0]),
    .link_l1_out       (link_l1[1]),
    .link_l2_in        (ELEMENT_EMPTY),
    .link_l2_out       (link_l2[1]),
    .link_l3_in        (ELEMENT_EMPTY),
    .link_l3_out       (link_l3[1]),
    .link_l4_in        (link_l4[0]),
    .link_l4_out       (link_l4[1]),
    .beat_total        (unused_beat_total[1]),
    .carry_in          (carry),
    .total_write_valid (total_write_valid),
    .total_write_lane  (total_write_lane),
    .total_write_value (total_write_value),
    .result_valid      (tile_result_valid[1]),
    .result_data       (tile_result_data[127:64]),
    .result_mask       (tile_result_mask[3:2])
  );

  rsu_tile u_tile2 (
    .clk               (clk),
    .rst               (tile_reset_q[2]),
    .reset_pin_n       (rst_n),
    .stall             (stall_column[1]),
    .clock_gate_force  (clock_gate_force),
    .tile_index        (3'd2),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_kind         (beat_kind),
    .beat_format       (beat_format),
    .beat_function     (beat_function),
    .beat_fill         (beat_fill),
    .beat_data         (beat_data[191:128]),
    .fill_data         (fill_data[2]),
    .beat_active       (beat_active[5:4]),
    .beat_segment      (beat_segment[5:4]),
    .beat_mask         (beat_mask[5:4]),
    .link_l1_in        (link_l1[1]),
    .link_l1_out       (link_l1[2]),
    .link_l2_in        (link_l2[0]),
    .link_l2_out       (link_l2[2]),
    .link_l3_in        (ELEMENT_EMPTY),
    .link_l3_out       (link_l3[2]),
    .link_l4_in        (link_l4[1]),
    .link_l4_out       (link_l4[2]),
    .beat_total        (unused_beat_total[2]),
    .carry_in          (carry),
    .total_write_valid (total_write_valid),
    .total_write_lane  (total_write_lane),
    .total_write_value (total_write_value),
    .result_valid      (tile_result_valid[2]),
    .result_data       (tile_result_data[191:128]),
    .result_mask       (tile_result_mask[5:4])
  );

  rsu_tile u_tile3 (
    .clk               (clk),
    .rst               (tile_reset_q[3]),
    .reset_pin_n       (rst_n),
    .stall             (stall_column[1]),
    .clock_gate_force  (clock_gate_force),
    .tile_index        (3'd3),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_kind         (beat_kind),
    .beat_format       (beat_format),
    .beat_function     (beat_function),
    .beat_fill         (beat_fill),
    .beat_data         (beat_data[255:192]),
    .fill_data         (fill_data[3]),
    .beat_active       (beat_active[7:6]),
    .beat_segment      (beat_segment[7:6]),
    .beat_mask         (beat_mask[7:6]),
    .link_l1_in        (link_l1[2]),
    .link_l1_out       (link_l1[3]),
    .link_l2_in        (link_l2[1]),
    .link_l2_out       (link_l2[3]),
    .link_l3_in        (ELEMENT_EMPTY),
    .link_l3_out       (link_l3[3]),
    .link_l4_in        (link_l4[2]),
    .link_l4_out       (link_l4[3]),
    .beat_total        (unused_beat_total[3]),
    .carry_in          (carry),
    .total_write_valid (total_write_valid),
    .total_write_lane  (total_write_lane),
    .total_write_value (total_write_value),
    .result_valid      (tile_result_valid[3]),
    .result_data       (tile_result_data[255:192]),
    .result_mask       (tile_result_mask[7:6])
  );

  rsu_tile u_tile4 (
    .clk               (clk),
    .rst               (tile_reset_q[4]),
    .reset_pin_n       (rst_n),
    .stall             (stall_column[2]),
    .clock_gate_force  (clock_gate_force),
    .tile_index        (3'd4),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_kind         (beat_kind),
    .beat_format       (beat_format),
    .beat_function     (beat_function),
    .beat_fill         (beat_fill),
    .beat_data         (beat_data[319:256]),
    .fill_data         (fill_data[4]),
    .beat_active       (beat_active[9:8]),
    .beat_segment      (beat_segment[9:8]),
    .beat_mask         (beat_mask[9:8]),
    .link_l1_in        (link_l1[3]),
    .link_l1_out       (link_l1[4]),
    .link_l2_in        (link_l2[2]),
    .link_l2_out       (link_l2[4]),
    .link_l3_in        (link_l3[0]),
    .link_l3_out       (link_l3[4]),
    .link_l4_in        (link_l4[3]),
    .link_l4_out       (link_l4[4]),
    .beat_total        (unused_beat_total[4]),
    .carry_in          (carry),
    .total_write_valid (total_write_valid),
    .total_write_lane  (total_write_lane),
    .total_write_value (total_write_value),
    .result_valid      (tile_result_valid[4]),
    .result_data       (tile_result_data[319:256]),
    .result_mask       (tile_result_mask[9:8])
  );

  rsu_tile u_tile5 (
    .clk               (clk),
    .rst               (tile_reset_q[5]),
    .reset_pin_n       (rst_n),
    .stall             (stall_column[2]),
    .clock_gate_force  (clock_gate_force),
    .tile_index        (3'd5),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10]),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_kind         (beat_kind),
    .beat_format       (beat_format),
    .beat_function     (beat_function),
    .beat_fill         (beat_fill),
    .beat_data         (beat_data[383:320]),
    .fill_data         (fill_data[5]),
    .beat_active       (beat_active[11:10]),
    .beat_segment      (beat_segment[11:10]),
    .beat_mask         (beat_mask[11:10]),
    .link_l1_in        (link_l1[4]),
    .link_l1_out       (link_l1[5]),
    .link_l2_in        (link_l2[3]),
    .link_l2_out       (link_l2[5]),
    .link_l3_in        (link_l3[1]),
    .link_l3_out       (link_l3[5]),
    .link_l4_in        (link_l4[4]),
    .link_l4_out       (link_l4[5]),
    .beat_total        (unused_beat_total[5]),
    .carry_in          (carry),
    .total_write_valid (total_write_valid),
    .total_write_lane  (total_write_lane),
    .total_write_value (total_write_value),
    .result_valid      (tile_result_valid[5]),
    .result_data       (tile_result_data[383:320]),
    .result_mask       (tile_result_mask[11:10])
  );

  rsu_tile u_tile6 (
    .clk               (clk),
    .rst               (tile_reset_q[6]),
    .reset_pin_n       (rst_n),
    .stall             (stall_column[3]),
    .clock_gate_force  (clock_gate_force),
    .tile_index        (3'd6),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12]),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_kind         (beat_kind),
    .beat_format       (beat_format),
    .beat_function     (beat_function),
    .beat_fill         (beat_fill),
    .beat_data         (beat_data[447:384]),
    .fill_data         (fill_data[6]),
    .beat_active       (beat_active[13:12]),
    .beat_segment      (beat_segment[13:12]),
    .beat_mask         (beat_mask[13:12]),
    .link_l1_in        (link_l1[5]),
    .link_l1_out       (link_l1[6]),
    .link_l2_in        (link_l2[4]),
    .link_l2_out       (link_l2[6]),
    .link_l3_in        (link_l3[2]),
    .link_l3_out       (link_l3[6]),
    .link_l4_in        (link_l4[5]),
    .link_l4_out       (link_l4[6]),
    .beat_total        (unused_beat_total[6]),
    .carry_in          (carry),
    .total_write_valid (total_write_valid),
    .total_write_lane  (total_write_lane),
    .total_write_value (total_write_value),
    .result_valid      (tile_result_valid[6]),
    .result_data       (tile_result_data[447:384]),
    .result_mask       (tile_result_mask[13:12])
  );

  rsu_tile u_tile7 (
    .clk               (clk),
    .rst               (tile_reset_q[7]),
    .reset_pin_n       (rst_n),
    .stall             (stall_column[3]),
    .clock_gate_force  (clock_gate_force),
    .tile_index        (3'd7),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14]),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_kind         (beat_kind),
    .beat_format       (beat_format),
    .beat_function     (beat_function),
    .beat_fill         (beat_fill),
    .beat_data         (beat_data[511:448]),
    .fill_data         (fill_data[7]),
    .beat_active       (beat_active[15:14]),
    .beat_segment      (beat_segment[15:14]),
    .beat_mask         (beat_mask[15:14]),
    .link_l1_in        (link_l1[6]),
    .link_l1_out       (link_l1[7]),
    .link_l2_in        (link_l2[5]),
    .link_l2_out       (link_l2[7]),
    .link_l3_in        (link_l3[3]),
    .link_l3_out       (link_l3[7]),
    .link_l4_in        (link_l4[6]),
    .link_l4_out       (link_l4[7]),
    .beat_total        (last_tile_total),
    .carry_in          (carry),
    .total_write_valid (total_write_valid),
    .total_write_lane  (total_write_lane),
    .total_write_value (total_write_value),
    .result_valid      (tile_result_valid[7]),
    .result_data       (tile_result_data[511:448]),
    .result_mask       (tile_result_mask[15:14])
  );

  // Scratchpad banks, one beside each tile

  rsu_spad_bank u_bank0 (
    .clk              (clk),
    .reset            (tile_reset_q[0]),
    .reset_pin_n      (rst_n),
    .stall            (stall_column[0]),
    .clock_gate_force (clock_gate_force),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_valid_next  (read_valid_next),
    .read_slot        (read_slot),
    .read_entry       (read_entry),
    .issue_valid      (beat_valid),
    .issue_slot       (bank_slot[0]),
    .issue_index      (bank_index[0]),
    .issue_fill       (beat_fill),
    .issue_from_read  (bank_from_read[0]),
    .fill_data        (fill_data[0]),
    .spill_last_next  (spill_last_next),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_spill        (out_spill),
    .out_entry        (out_entry),
    .result_data      (tile_result_data[63:0]),
    .first_beat_data  (first_beat_data[63:0]),
    .busy             (bank_busy[0])
  );

  rsu_spad_bank u_bank1 (
    .clk              (clk),
    .reset            (tile_reset_q[1]),
    .reset_pin_n      (rst_n),
    .stall            (stall_column[0]),
    .clock_gate_force (clock_gate_force),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_valid_next  (read_valid_next),
    .read_slot        (read_slot),
    .read_entry       (read_entry),
    .issue_valid      (beat_valid),
    .issue_slot       (bank_slot[1]),
    .issue_index      (bank_index[1]),
    .issue_fill       (beat_fill),
    .issue_from_read  (bank_from_read[1]),
    .fill_data        (fill_data[1]),
    .spill_last_next  (spill_last_next),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_spill        (out_spill),
    .out_entry        (out_entry),
    .result_data      (tile_result_data[127:64]),
    .first_beat_data  (first_beat_data[127:64]),
    .busy             (bank_busy[1])
  );

  rsu_spad_bank u_bank2 (
    .clk              (clk),
    .reset            (tile_reset_q[2]),
    .reset_pin_n      (rst_n),
    .stall            (stall_column[1]),
    .clock_gate_force (clock_gate_force),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_valid_next  (read_valid_next),
    .read_slot        (read_slot),
    .read_entry       (read_entry),
    .issue_valid      (beat_valid),
    .issue_slot       (bank_slot[2]),
    .issue_index      (bank_index[2]),
    .issue_fill       (beat_fill),
    .issue_from_read  (bank_from_read[2]),
    .fill_data        (fill_data[2]),
    .spill_last_next  (spill_last_next),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_spill        (out_spill),
    .out_entry        (out_entry),
    .result_data      (tile_result_data[191:128]),
    .first_beat_data  (first_beat_data[191:128]),
    .busy             (bank_busy[2])
  );

  rsu_spad_bank u_bank3 (
    .clk              (clk),
    .reset            (tile_reset_q[3]),
    .reset_pin_n      (rst_n),
    .stall            (stall_column[1]),
    .clock_gate_force (clock_gate_force),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_valid_next  (read_valid_next),
    .read_slot        (read_slot),
    .read_entry       (read_entry),
    .issue_valid      (beat_valid),
    .issue_slot       (bank_slot[3]),
    .issue_index      (bank_index[3]),
    .issue_fill       (beat_fill),
    .issue_from_read  (bank_from_read[3]),
    .fill_data        (fill_data[3]),
    .spill_last_next  (spill_last_next),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_spill        (out_spill),
    .out_entry        (out_entry),
    .result_data      (tile_result_data[255:192]),
    .first_beat_data  (first_beat_data[255:192]),
    .busy             (bank_busy[3])
  );

  rsu_spad_bank u_bank4 (
    .clk              (clk),
    .reset            (tile_reset_q[4]),
    .reset_pin_n      (rst_n),
    .stall            (stall_column[2]),
    .clock_gate_force (clock_gate_force),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_valid_next  (read_valid_next),
    .read_slot        (read_slot),
    .read_entry       (read_entry),
    .issue_valid      (beat_valid),
    .issue_slot       (bank_slot[4]),
    .issue_index      (bank_index[4]),
    .issue_fill       (beat_fill),
    .issue_from_read  (bank_from_read[4]),
    .fill_data        (fill_data[4]),
    .spill_last_next  (spill_last_next),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_spill        (out_spill),
    .out_entry        (out_entry),
    .result_data      (tile_result_data[319:256]),
    .first_beat_data  (first_beat_data[319:256]),
    .busy             (bank_busy[4])
  );

  rsu_spad_bank u_bank5 (
    .clk              (clk),
    .reset            (tile_reset_q[5]),
    .reset_pin_n      (rst_n),
    .stall            (stall_column[2]),
    .clock_gate_force (clock_gate_force),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_valid_next  (read_valid_next),
    .read_slot        (read_slot),
    .read_entry       (read_entry),
    .issue_valid      (beat_valid),
    .issue_slot       (bank_slot[5]),
    .issue_index      (bank_index[5]),
    .issue_fill       (beat_fill),
    .issue_from_read  (bank_from_read[5]),
    .fill_data        (fill_data[5]),
    .spill_last_next  (spill_last_next),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_spill        (out_spill),
    .out_entry        (out_entry),
    .result_data      (tile_result_data[383:320]),
    .first_beat_data  (first_beat_data[383:320]),
    .busy             (bank_busy[5])
  );

  rsu_spad_bank u_bank6 (
    .clk              (clk),
    .reset            (tile_reset_q[6]),
    .reset_pin_n      (rst_n),
    .stall            (stall_column[3]),
    .clock_gate_force (clock_gate_force),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_valid_next  (read_valid_next),
    .read_slot        (read_slot),
    .read_entry       (read_entry),
    .issue_valid      (beat_valid),
    .issue_slot       (bank_slot[6]),
    .issue_index      (bank_index[6]),
    .issue_fill       (beat_fill),
    .issue_from_read  (bank_from_read[6]),
    .fill_data        (fill_data[6]),
    .spill_last_next  (spill_last_next),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_spill        (out_spill),
    .out_entry        (out_entry),
    .result_data      (tile_result_data[447:384]),
    .first_beat_data  (first_beat_data[447:384]),
    .busy             (bank_busy[6])
  );

  rsu_spad_bank u_bank7 (
    .clk              (clk),
    .reset            (tile_reset_q[7]),
    .reset_pin_n      (rst_n),
    .stall            (stall_column[3]),
    .clock_gate_force (clock_gate_force),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_valid_next  (read_valid_next),
    .read_slot        (read_slot),
    .read_entry       (read_entry),
    .issue_valid      (beat_valid),
    .issue_slot       (bank_slot[7]),
    .issue_index      (bank_index[7]),
    .issue_fill       (beat_fill),
    .issue_from_read  (bank_from_read[7]),
    .fill_data        (fill_data[7]),
    .spill_last_next  (spill_last_next),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_spill        (out_spill),
    .out_entry        (out_entry),
    .result_data      (tile_result_data[511:448]),
    .first_beat_data  (first_beat_data[511:448]),
    .busy             (bank_busy[7])
  );

  // Tile chains pass straight through, and the top's own chains are tied off until stitching
  assign scan_out[SCAN_CHAINS_TOP-1:2*TILES] = '0;
  assign unused_scan_in = scan_in[SCAN_CHAINS_TOP-1:2*TILES];

endmodule
