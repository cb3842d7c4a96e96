// Combining node

module rsu_node
  import rsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        clock_gate_force,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_format,
  input  logic [2:0]  in_function,
  input  logic [33:0] in_left,
  input  logic [33:0] in_right,
  input  logic        in_override,
  input  logic [31:0] in_override_value,
  output logic        out_valid,
  output logic [33:0] out_result
);

  // Stage 1: element select, NaN screen, operand order

  logic        left_segment;
  logic        left_empty;
  logic        right_segment;
  logic        right_empty;
  logic        take_left;
  logic        take_right;
  logic        result_segment;
  logic        result_empty;
  logic        order_left_nan;
  logic        order_right_nan;
  logic        order_swapped;
  logic [31:0] order_big;
  logic [31:0] order_small;
  logic [7:0]  order_difference;

  assign left_segment = in_left[ELEMENT_S];
  assign left_empty = in_left[ELEMENT_E];
  assign right_segment = in_right[ELEMENT_S];
  assign right_empty = in_right[ELEMENT_E];

  // Decide between the operands and the combine
  assign take_left = !right_segment && right_empty;
  assign take_right = right_segment || (!right_empty && left_empty);
  assign result_segment = left_segment || right_segment;
  assign result_empty = take_left ? left_empty : (right_segment && right_empty);

  rsu_fp_order u_order (
    .format_code        (in_format),
    .function_code      (in_function),
    .left_value         (in_left[31:0]),
    .right_value        (in_right[31:0]),
    .left_nan           (order_left_nan),
    .right_nan          (order_right_nan),
    .swapped            (order_swapped),
    .big_value          (order_big),
    .small_value        (order_small),
    .exponent_difference(order_difference)
  );

  logic        stage1_clk;
  logic        stage1_valid;
  logic [1:0]  stage1_format;
  logic [2:0]  stage1_function;
  logic        stage1_segment;
  logic        stage1_empty;
  logic        stage1_pass;
  logic        stage1_pass_left;
  logic        stage1_left_nan;
  logic        stage1_right_nan;
  logic        stage1_swapped;
  logic [31:0] stage1_big;
  logic [31:0] stage1_small;
  logic [7:0]  stage1_difference;

  // Open each gate for a valid beat, always in reset, and for the force only in
  // working cycles. The data registers have no hold of their own, so a gate
  // opened during a stall would lose the beat.
  rsu_clock_gate u_gate1 (
    .clk        (clk),
    .enable     ((!stall && (in_valid || clock_gate_force)) || rst),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_format <= in_format;
    stage1_function <= in_function;
    stage1_segment <= result_segment;
    stage1_empty <= result_empty;
    stage1_pass <= take_left || take_right;
    stage1_pass_left <= take_left;
    stage1_left_nan <= order_left_nan;
    stage1_right_nan <= order_right_nan;
    stage1_swapped <= order_swapped;
    stage1_big <= order_big;
    stage1_small <= order_small;
    stage1_difference <= order_difference;
  end

  // Stage 2: integer result, alignment and significand sum

  logic        float_arith;
  logic        float_add;
  logic        big_nan;
  logic        small_nan;
  logic        big_infinite;
  logic        small_infinite;
  logic        subtract;
  logic        pick_small;
  logic        use_choice;
  logic [31:0] choice;
  logic [31:0] integer_result;
  logic [26:0] aligned;
  logic [27:0] sum;

  assign float_arith = is_float_arith(stage1_format, stage1_function);
  assign float_add = float_arith && stage1_function == FUNCTION_ADD;

  // Sort the NaN flags into operand order
  assign big_nan = stage1_swapped ? stage1_right_nan : stage1_left_nan;
  assign small_nan = stage1_swapped ? stage1_left_nan : stage1_right_nan;

  // Pick the operand that a pass, min or max returns
  // A NaN loses against a number in f32 min and max.
  always_comb begin
    if (stage1_pass) pick_small = stage1_pass_left == stage1_swapped;
    else if (big_nan) pick_small = 1'b1;
    else if (small_nan) pick_small = 1'b0;
    else pick_small = stage1_function == FUNCTION_MIN;
  end

  assign use_choice = stage1_pass || stage1_function == FUNCTION_MIN || stage1_function == FUNCTION_MAX;
  assign choice = pick_small ? stage1_small : stage1_big;

  rsu_int_alu u_alu (
    .function_code(stage1_function),
    .use_choice   (use_choice),
    .left_value   (stage1_big),
    .right_value  (stage1_small),
    .choice_value (choice),
    .result       (integer_result)
  );

  rsu_fp_align u_align (
    .small_value        (stage1_small[30:0]),
    .exponent_difference(stage1_difference),
    .aligned_significand(aligned)
  );

  assign subtract = stage1_big[31] != stage1_small[31];

  rsu_fp_sum u_sum (
    .big_value          (stage1_big[30:0]),
    .aligned_significand(aligned),
    .subtract           (subtract),
    .sum                (sum)
  );

  // Flag invalid and infinite sums
  assign big_infinite = (&stage1_big[30:23]) && !(|stage1_big[22:0]);
  assign small_infinite = (&stage1_small[30:23]) && !(|stage1_small[22:0]);

  logic        stage2_clk;
  logic        stage2_valid;
  logic [1:0]  stage2_format;
  logic [2:0]  stage2_function;
  logic        stage2_segment;
  logic        stage2_empty;
  logic        stage2_float_sum;
  logic [31:0] stage2_value;
  logic [27:0] stage2_sum;
  logic [7:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_subtract;
  logic        stage2_nan;
  logic        stage2_infinite;

  rsu_clock_gate u_gate2 (
    .clk        (clk),
    .enable     ((!stall && (stage1_valid || clock_gate_force)) || rst),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_format <= stage1_format;
    stage2_function <= stage1_function;
    stage2_segment <= stage1_segment;
    stage2_empty <= stage1_empty;
    stage2_float_sum <= float_add && !stage1_pass;
    stage2_value <= integer_result;
    stage2_sum <= sum;
    stage2_exponent <= stage1_big[30:23];
    stage2_sign <= stage1_big[31];
    stage2_subtract <= subtract;
    stage2_nan <= stage1_left_nan || stage1_right_nan || (small_infinite && subtract);
    stage2_infinite <= big_infinite;
  end

  // Stage 3: normalize, round and output select

  logic [31:0] float_result;
  logic [31:0] result_value;

  rsu_fp_round u_round (
    .sum            (stage2_sum),
    .big_exponent   (stage2_exponent),
    .big_sign       (stage2_sign),
    .subtract       (stage2_subtract),
    .result_nan     (stage2_nan),
    .result_infinite(stage2_infinite),
    .result         (float_result)
  );

  // Report an empty result as the identity
  always_comb begin
    if (stage2_empty) result_value = identity(stage2_format, stage2_function);
    else if (stage2_float_sum) result_value = float_result;
    else result_value = stage2_value;
  end

  logic stage3_clk;

  rsu_clock_gate u_gate3 (
    .clk        (clk),
    .enable     ((!stall && (stage2_valid || clock_gate_force)) || rst),
    .test_enable(scan_en),
    .gated_clk  (stage3_clk)
  );

  // Let the tile replace the result of a flush beat, so the output stays a plain register
  always_ff @(posedge stage3_clk) begin
    if (in_override) out_result <= {2'b00, in_override_value};
    else out_result <= {stage2_segment, stage2_empty, result_value};
  end

  // Valid bits

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (!stall) begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      out_valid <= stage2_valid;
    end
  end

endmodule
