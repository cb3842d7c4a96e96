// Carry combiner of the sequencer

module rsu_carry_unit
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
  input  logic        in_pass,
  input  logic [33:0] in_left,
  input  logic [33:0] in_right,
  output logic [33:0] fast_result,
  output logic        slow_valid,
  output logic [33:0] slow_result
);

  // Element select; the carry has no segment flag of its own

  logic left_empty;
  logic right_segment;
  logic right_empty;
  logic take_left;
  logic take_right;
  logic pass_any;
  logic result_empty;

  assign left_empty = in_left[ELEMENT_E];
  assign right_segment = in_right[ELEMENT_S];
  assign right_empty = in_right[ELEMENT_E];
  assign take_left = !right_segment && right_empty;
  assign take_right = right_segment || (!right_empty && left_empty);
  assign pass_any = take_left || take_right;
  assign result_empty = take_left ? left_empty : (right_segment && right_empty);

  logic        order_left_nan;
  logic        order_right_nan;
  logic        order_swapped;
  logic [31:0] order_big;
  logic [31:0] order_small;
  logic [7:0]  order_difference;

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

  // Fast path: integer and bitwise functions, and the pass-through

  logic [31:0] fast_choice;
  logic [31:0] fast_value;
  logic        fast_use_choice;

  always_comb begin
    if (take_left) fast_choice = in_left[31:0];
    else if (take_right) fast_choice = in_right[31:0];
    else if (in_function == FUNCTION_MIN) fast_choice = order_small;
    else fast_choice = order_big;
  end

  assign fast_use_choice = pass_any || in_function == FUNCTION_MIN || in_function == FUNCTION_MAX;

  rsu_int_alu u_alu (
    .function_code(in_function),
    .use_choice   (fast_use_choice),
    .left_value   (in_left[31:0]),
    .right_value  (in_right[31:0]),
    .choice_value (fast_choice),
    .result       (fast_value)
  );

  always_comb begin
    if (in_pass) fast_result = in_right;
    else if (result_empty) fast_result = {right_segment, 1'b1, identity(in_format, in_function)};
    else fast_result = {right_segment, 1'b0, fast_value};
  end

  // Slow path, first cycle: f32 order and alignment

  logic        float_start;
  logic        float_add;
  logic        big_nan;
  logic        small_nan;
  logic        pick_small;
  logic [31:0] slow_choice;
  logic [26:0] aligned;
  logic        subtract;
  logic        big_infinite;
  logic        small_infinite;

  assign float_start = in_valid && !in_pass && is_float_arith(in_format, in_function);
  assign float_add = in_function == FUNCTION_ADD;

  // Pick the operand that a pass, min or max returns
  assign big_nan = order_swapped ? order_right_nan : order_left_nan;
  assign small_nan = order_swapped ? order_left_nan : order_right_nan;

  always_comb begin
    if (pass_any) pick_small = take_left == order_swapped;
    else if (big_nan) pick_small = 1'b1;
    else if (small_nan) pick_small = 1'b0;
    else pick_small = in_function == FUNCTION_MIN;
  end

  assign slow_choice = pick_small ? order_small : order_big;

  rsu_fp_align u_align (
    .small_value        (order_small[30:0]),
    .exponent_difference(order_difference),
    .aligned_significand(aligned)
  );

  assign subtract = order_big[31] != order_small[31];
  assign big_infinite = (&order_big[30:23]) && !(|order_big[22:0]);
  assign small_infinite = (&order_small[30:23]) && !(|order_small[22:0]);

  logic        stage_clk;
  logic [2:0]  stage_function;
  logic        stage_segment;
  logic        stage_empty;
  logic        stage_float_sum;
  logic [31:0] stage_choice;
  logic [30:0] stage_big;
  logic [26:0] stage_aligned;
  logic        stage_sign;
  logic        stage_subtract;
  logic        stage_nan;
  logic        stage_infinite;

  // Open the gate for the force only in working cycles, so a stall holds the stage
  rsu_clock_gate u_gate (
    .clk        (clk),
    .enable     ((!stall && (float_start || clock_gate_force)) || rst),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_function <= in_function;
    stage_segment <= right_segment;
    stage_empty <= result_empty;
    stage_float_sum <= float_add && !pass_any;
    stage_choice <= slow_choice;
    stage_big <= order_big[30:0];
    stage_aligned <= aligned;
    stage_sign <= order_big[31];
    stage_subtract <= subtract;
    stage_nan <= order_left_nan || order_right_nan || (small_infinite && subtract);
    stage_infinite <= big_infinite;
  end

  always_ff @(posedge clk) begin
    if (rst) slow_valid <= 1'b0;
    else if (!stall) slow_valid <= float_start;
  end

  // Slow path, second cycle: significand sum, rounding and output select

  logic [27:0] sum;
  logic [31:0] float_result;

  rsu_fp_sum u_sum (
    .big_value          (stage_big),
    .aligned_significand(stage_aligned),
    .subtract           (stage_subtract),
    .sum                (sum)
  );

  rsu_fp_round u_round (
    .sum            (sum),
    .big_exponent   (stage_big[30:23]),
    .big_sign       (stage_sign),
    .subtract       (stage_subtract),
    .result_nan     (stage_nan),
    .result_infinite(stage_infinite),
    .result         (float_result)
  );

  always_comb begin
    if (stage_empty) slow_result = {stage_segment, 1'b1, identity(FORMAT_F32, stage_function)};
    else if (stage_float_sum) slow_result = {stage_segment, 1'b0, float_result};
    else slow_result = {stage_segment, 1'b0, stage_choice};
  end

endmodule
