// Lane tile

module rsu_tile
  import rsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    reset_pin_n, // raw pin, checks only
  input  logic                    stall,
  input  logic                    clock_gate_force,
  input  logic [2:0]              tile_index,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  input  logic                    beat_valid,
  input  logic                    beat_index,
  input  logic [1:0]              beat_kind,
  input  logic [1:0]              beat_format,
  input  logic [2:0]              beat_function,
  input  logic                    beat_fill,
  input  logic [63:0]             beat_data,
  input  logic [63:0]             fill_data,
  input  logic [1:0]              beat_active,
  input  logic [1:0]              beat_segment,
  input  logic [1:0]              beat_mask,

  input  logic [ELEMENT_BITS-1:0] link_l1_in,
  output logic [ELEMENT_BITS-1:0] link_l1_out,
  input  logic [ELEMENT_BITS-1:0] link_l2_in,
  output logic [ELEMENT_BITS-1:0] link_l2_out,
  input  logic [ELEMENT_BITS-1:0] link_l3_in,
  output logic [ELEMENT_BITS-1:0] link_l3_out,
  input  logic [ELEMENT_BITS-1:0] link_l4_in,
  output logic [ELEMENT_BITS-1:0] link_l4_out,
  output logic [ELEMENT_BITS-1:0] beat_total,

  input  logic [32:0]             carry_in,
  input  logic [1:0]              total_write_valid,
  input  logic [9:0]              total_write_lane,
  input  logic [63:0]             total_write_value,

  output logic                    result_valid,
  output logic [63:0]             result_data,
  output logic [1:0]              result_mask
);

  // Stage numbers, counted in working cycles from the input register
  localparam int NODE_STAGES = 3;
  localparam int STAGE_L1 = NODE_STAGES;
  localparam int STAGE_L2 = 2 * NODE_STAGES;
  localparam int STAGE_L3 = 3 * NODE_STAGES;
  localparam int STAGE_L4 = 4 * NODE_STAGES;
  localparam int STAGE_TOTAL = 5 * NODE_STAGES;
  localparam int STAGE_CARRY = STAGE_TOTAL + 1;
  localparam int STAGE_CAPTURE = STAGE_CARRY + 2;
  localparam int STAGE_OUT = STAGE_CARRY + NODE_STAGES;
  localparam int STAGES = STAGE_OUT + 1;

  assign scan_out = 2'b00;

  // Root clock gate
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] valid_entering;
  logic              root_enable;
  logic              root_clock;

  assign valid_entering = {valid[STAGES-2:0], beat_valid};

  // Keep the force inside the stall term, so that a stall stops the whole tile even when the gates are forced.
  // The stage gates and the nodes below the root then need no stall term of their own for a forced gate.
  assign root_enable = (!stall && (beat_valid || (|valid) || (|total_write_valid) || clock_gate_force)) || rst;

  rsu_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gated_clk  (root_clock)
  );

  // Valid line
  always_ff @(posedge root_clock) begin
    if (rst) valid <= '0;
    else if (!stall) valid <= valid_entering;
  end

  // Stage clock gates
  logic [STAGES-1:0] stage_clock;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_gate
    rsu_clock_gate u_gate (
      .clk        (root_clock),
      .enable     ((valid_entering[stage] && !stall) || rst || clock_gate_force),
      .test_enable(scan_en),
      .gated_clk  (stage_clock[stage])
    );
  end

  // Input register
  logic [31:0]             lane0_data;
  logic [31:0]             lane1_data;
  logic [ELEMENT_BITS-1:0] x0_input;
  logic [ELEMENT_BITS-1:0] x1_input;
  logic [4:0]              operation_input;
  logic [1:0]              kind_input;
  logic                    index_input;
  logic [1:0]              segment_input;
  logic [1:0]              mask_input;

  assign lane0_data = beat_fill ? fill_data[31:0] : beat_data[31:0];
  assign lane1_data = beat_fill ? fill_data[63:32] : beat_data[63:32];

  always_ff @(posedge stage_clock[0]) begin
    x0_input <= {beat_segment[0], !beat_active[0], lane0_data};
    x1_input <= {beat_segment[1], !beat_active[1], lane1_data};
    operation_input <= {beat_format, beat_function};
    kind_input <= beat_kind;
    index_input <= beat_index;
    segment_input <= beat_segment;
    mask_input <= beat_mask;
  end

  // Descriptor and lane delay lines
  logic [4:0]              operation_tap [1:STAGE_TOTAL];
  logic [1:0]              kind_tap [1:STAGE_CAPTURE];
  logic                    index_tap [1:STAGE_CAPTURE-1];
  logic [1:0]              segment_tap [1:STAGE_TOTAL];
  logic [1:0]              mask_tap [1:STAGE_OUT];
  logic [ELEMENT_BITS-1:0] x0_tap [1:STAGE_L4];
  logic [ELEMENT_BITS-1:0] pair_tap [STAGE_L1+1:STAGE_L4];
  logic [ELEMENT_BITS-1:0] prefix_tap [STAGE_L4+1:STAGE_TOTAL];

  rsu_delay #(.WIDTH(5), .FIRST(1), .LAST(STAGE_TOTAL)) u_operation_line (
    .stage_clock(stage_clock[STAGE_TOTAL:1]),
    .data_in    (operation_input),
    .tap        (operation_tap)
  );

  rsu_delay #(.WIDTH(2), .FIRST(1), .LAST(STAGE_CAPTURE)) u_kind_line (
    .stage_clock(stage_clock[STAGE_CAPTURE:1]),
    .data_in    (kind_input),
    .tap        (kind_tap)
  );

  rsu_delay #(.WIDTH(1), .FIRST(1), .LAST(STAGE_CAPTURE-1)) u_index_line (
    .stage_clock(stage_clock[STAGE_CAPTURE-1:1]),
    .data_in    (index_input),
    .tap        (index_tap)
  );

  rsu_delay #(.WIDTH(2), .FIRST(1), .LAST(STAGE_TOTAL)) u_segment_line (
    .stage_clock(stage_clock[STAGE_TOTAL:1]),
    .data_in    (segment_input),
    .tap        (segment_tap)
  );

  rsu_delay #(.WIDTH(2), .FIRST(1), .LAST(STAGE_OUT)) u_mask_line (
    .stage_clock(stage_clock[STAGE_OUT:1]),
    .data_in    (mask_input),
    .tap        (mask_tap)
  );

  rsu_delay #(.WIDTH(ELEMENT_BITS), .FIRST(1), .LAST(STAGE_L4)) u_x0_line (
    .stage_clock(stage_clock[STAGE_L4:1]),
    .data_in    (x0_input),
    .tap        (x0_tap)
  );

  // Missing neighbours read as empty
  // Only the flags are forced, because a node never reads the value of an empty operand, and the link
  // values then reach the node without a gate.
  logic                    l1_present;
  logic                    l2_present;
  logic                    l3_present;
  logic [ELEMENT_BITS-1:0] l1_left;
  logic [ELEMENT_BITS-1:0] l2_left;
  logic [ELEMENT_BITS-1:0] l3_left;
  logic [ELEMENT_BITS-1:0] l4_left;

  assign l1_present = tile_index >= 3'd1;
  assign l2_present = tile_index >= 3'd2;
  assign l3_present = tile_index >= 3'd4;

  assign l1_left = {link_l1_in[ELEMENT_S] && l1_present, link_l1_in[ELEMENT_E] || !l1_present, link_l1_in[31:0]};
  assign l2_left = {link_l2_in[ELEMENT_S] && l2_present, link_l2_in[ELEMENT_E] || !l2_present, link_l2_in[31:0]};
  assign l3_left = {link_l3_in[ELEMENT_S] && l3_present, link_l3_in[ELEMENT_E] || !l3_present, link_l3_in[31:0]};
  assign l4_left = {link_l4_in[ELEMENT_S] && l1_present, link_l4_in[ELEMENT_E] || !l1_present, link_l4_in[31:0]};

  // L0: local pair
  logic                    l0_valid;
  logic [ELEMENT_BITS-1:0] l0_result;

  rsu_node u_l0 (
    .clk             (root_clock),
    .rst             (rst),
    .stall           (stall),
    .clock_gate_force(clock_gate_force),
    .scan_en         (scan_en),
    .in_valid        (valid[0]),
    .in_format       (operation_input[4:3]),
    .in_function     (operation_input[2:0]),
    .in_left         (x0_input),
    .in_right        (x1_input),
    .in_override     (1'b0),
    .in_override_value(32'd0),
    .out_valid       (l0_valid),
    .out_result      (l0_result)
  );

  assign link_l1_out = l0_result;

  rsu_delay #(.WIDTH(ELEMENT_BITS), .FIRST(STAGE_L1+1), .LAST(STAGE_L4)) u_pair_line (
    .stage_clock(stage_clock[STAGE_L4:STAGE_L1+1]),
    .data_in    (l0_result),
    .tap        (pair_tap)
  );

  // L1: link from t-1
  logic                    l1_valid;
  logic [ELEMENT_BITS-1:0] l1_result;

  rsu_node u_l1 (
    .clk             (root_clock),
    .rst             (rst),
    .stall           (stall),
    .clock_gate_force(clock_gate_force),
    .scan_en         (scan_en),
    .in_valid        (valid[STAGE_L1]),
    .in_format       (operation_tap[STAGE_L1][4:3]),
    .in_function     (operation_tap[STAGE_L1][2:0]),
    .in_left         (l1_left),
    .in_right        (l0_result),
    .in_override     (1'b0),
    .in_override_value(32'd0),
    .out_valid       (l1_valid),
    .out_result      (l1_result)
  );

  assign link_l2_out = l1_result;

  // L2: link from t-2
  logic                    l2_valid;
  logic [ELEMENT_BITS-1:0] l2_result;

  rsu_node u_l2 (
    .clk             (root_clock),
    .rst             (rst),
    .stall           (stall),
    .clock_gate_force(clock_gate_force),
    .scan_en         (scan_en),
    .in_valid        (valid[STAGE_L2]),
    .in_format       (operation_tap[STAGE_L2][4:3]),
    .in_function     (operation_tap[STAGE_L2][2:0]),
    .in_left         (l2_left),
    .in_right        (l1_result),
    .in_override     (1'b0),
    .in_override_value(32'd0),
    .out_valid       (l2_valid),
    .out_result      (l2_result)
  );

  assign link_l3_out = l2_result;

  // L3: link from t-4, giving the inclusive tile prefix
  logic                    l3_valid;
  logic [ELEMENT_BITS-1:0] l3_result;

  rsu_node u_l3 (
    .clk             (root_clock),
    .rst             (rst),
    .stall           (stall),
    .clock_gate_force(clock_gate_force),
    .scan_en         (scan_en),
    .in_valid        (valid[STAGE_L3]),
    .in_format       (operation_tap[STAGE_L3][4:3]),
    .in_function     (operation_tap[STAGE_L3][2:0]),
    .in_left         (l3_left),
    .in_right        (l2_result),
    .in_override     (1'b0),
    .in_override_value(32'd0),
    .out_valid       (l3_valid),
    .out_result      (l3_result)
  );

  assign link_l4_out = l3_result;

  // L4: prefix of t-1 into each lane
  logic [1:0]              l4_valid;
  logic [ELEMENT_BITS-1:0] l4_result [2];

  rsu_node u_l4_lane0 (
    .clk             (root_clock),
    .rst             (rst),
    .stall           (stall),
    .clock_gate_force(clock_gate_force),
    .scan_en         (scan_en),
    .in_valid        (valid[STAGE_L4]),
    .in_format       (operation_tap[STAGE_L4][4:3]),
    .in_function     (operation_tap[STAGE_L4][2:0]),
    .in_left         (l4_left),
    .in_right        (x0_tap[STAGE_L4]),
    .in_override     (1'b0),
    .in_override_value(32'd0),
    .out_valid       (l4_valid[0]),
    .out_result      (l4_result[0])
  );

  rsu_node u_l4_lane1 (
    .clk             (root_clock),
    .rst             (rst),
    .stall           (stall),
    .clock_gate_force(clock_gate_force),
    .scan_en         (scan_en),
    .in_valid        (valid[STAGE_L4]),
    .in_format       (operation_tap[STAGE_L4][4:3]),
    .in_function     (operation_tap[STAGE_L4][2:0]),
    .in_left         (l4_left),
    .in_right        (pair_tap[STAGE_L4]),
    .in_override     (1'b0),
    .in_override_value(32'd0),
    .out_valid       (l4_valid[1]),
    .out_result      (l4_result[1])
  );

  assign beat_total = l4_result[1];

  rsu_delay #(.WIDTH(ELEMENT_BITS), .FIRST(STAGE_L4+1), .LAST(STAGE_TOTAL)) u_prefix_line (
    .stage_clock(stage_clock[STAGE_TOTAL:STAGE_L4+1]),
    .data_in    (l4_left),
    .tap        (prefix_tap)
  );

  // Carry stage: exclusive shift and carry input register
  logic                    exclusive;
  logic                    flush;
  logic [ELEMENT_BITS-1:0] lane0_scan;
  logic [ELEMENT_BITS-1:0] lane1_scan;
  logic [ELEMENT_BITS-1:0] carry_lane [2];
  logic [32:0]             carry_value;
  logic [4:0]              carry_operation;

  assign exclusive = kind_tap[STAGE_TOTAL] == KIND_EXCLUSIVE;
  assign flush = kind_tap[STAGE_TOTAL] == KIND_FLUSH;

  // Start an exclusive segment empty, but keep its flag so that the carry stops there
  always_comb begin
    lane0_scan = l4_result[0];
    lane1_scan = l4_result[1];
    if (exclusive) begin
      lane0_scan = prefix_tap[STAGE_TOTAL];
      lane1_scan = l4_result[0];
      if (segment_tap[STAGE_TOTAL][0]) lane0_scan[ELEMENT_S:ELEMENT_E] = 2'b11;
      if (segment_tap[STAGE_TOTAL][1]) lane1_scan[ELEMENT_S:ELEMENT_E] = 2'b11;
    end

    // Empty both lanes of a flush beat
    if (flush) begin
      lane0_scan[ELEMENT_S:ELEMENT_E] = 2'b11;
      lane1_scan[ELEMENT_S:ELEMENT_E] = 2'b11;
    end
  end

  // Turn a flush beat into an empty u32 add, so that L5 gives it zero lanes
  always_ff @(posedge stage_clock[STAGE_CARRY]) begin
    carry_lane[0] <= lane0_scan;
    carry_lane[1] <= lane1_scan;
    carry_value <= carry_in;
    carry_operation <= flush ? {FORMAT_U32, FUNCTION_ADD} : operation_tap[STAGE_TOTAL];
  end

  // L5: carry into each lane, or the captured totals for a flush beat
  logic [63:0] flush_data;
  logic        flush_present;

  assign flush_present = valid[STAGE_CAPTURE] && kind_tap[STAGE_CAPTURE] == KIND_FLUSH;

  logic [1:0]              l5_valid;
  logic [ELEMENT_BITS-1:0] l5_result [2];

  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_l5
    rsu_node u_l5 (
      .clk             (root_clock),
      .rst             (rst),
      .stall           (stall),
      .clock_gate_force(clock_gate_force),
      .scan_en         (scan_en),
      .in_valid        (valid[STAGE_CARRY]),
      .in_format       (carry_operation[4:3]),
      .in_function     (carry_operation[2:0]),
      .in_left         ({1'b0, carry_value}),
      .in_right        (carry_lane[lane]),
      .in_override     (flush_present),
      .in_override_value(flush_data[32*lane +: 32]),
      .out_valid       (l5_valid[lane]),
      .out_result      (l5_result[lane])
    );
  end

  // Totals lanes and flush capture

  rsu_totals u_totals (
    .clk             (root_clock),
    .rst             (rst),
    .reset_pin_n     (reset_pin_n),
    .stall           (stall),
    .clock_gate_force(clock_gate_force),
    .scan_en         (scan_en),
    .tile_index      (tile_index),
    .write_valid     (total_write_valid),
    .write_lane      (total_write_lane),
    .write_value     (total_write_value),
    .capture         (valid[STAGE_CAPTURE-1] && kind_tap[STAGE_CAPTURE-1] == KIND_FLUSH),
    .capture_index   (index_tap[STAGE_CAPTURE-1]),
    .flush_data      (flush_data)
  );

  // Output stage
  assign result_valid = valid[STAGE_OUT];
  assign result_mask = mask_tap[STAGE_OUT];
  assign result_data = {l5_result[1][31:0], l5_result[0][31:0]};

  // Node pipelines in step with the valid line
  a_l0_in_step: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1) l0_valid == valid[STAGE_L1]);
  a_l1_in_step: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1) l1_valid == valid[STAGE_L2]);
  a_l2_in_step: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1) l2_valid == valid[STAGE_L3]);
  a_l3_in_step: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1) l3_valid == valid[STAGE_L4]);
  a_l4_in_step: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1) l4_valid == {2{valid[STAGE_TOTAL]}});
  a_l5_in_step: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1) l5_valid == {2{valid[STAGE_OUT]}});

  // Stall holds the pipeline
  a_stall_holds_valid: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1) stall |=> $stable(valid));
  a_stall_holds_carry: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1)
    stall && valid[STAGE_CARRY] |=> $stable({carry_value, carry_lane[0], carry_lane[1]}));
  a_stall_holds_result: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1)
    stall && result_valid |=> $stable({result_data, result_mask}));
  a_stall_holds_total: assert property (@(posedge clk) disable iff (rst || reset_pin_n !== 1'b1)
    stall && valid[STAGE_TOTAL] |=> $stable(beat_total));

endmodule
