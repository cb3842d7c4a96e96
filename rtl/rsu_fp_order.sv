// Operand order and NaN screen

module rsu_fp_order
  import rsu_pkg::*;
(
  input  logic [1:0]  format_code,
  input  logic [2:0]  function_code,
  input  logic [31:0] left_value,
  input  logic [31:0] right_value,
  output logic        left_nan,
  output logic        right_nan,
  output logic        swapped,
  output logic [31:0] big_value,
  output logic [31:0] small_value,
  output logic [7:0]  exponent_difference
);

  logic        float_arith;
  logic        float_add;
  logic        float_order;
  logic        signed_order;
  logic        left_sign;
  logic        right_sign;
  logic        magnitude_less;
  logic [31:0] left_clean;
  logic [31:0] right_clean;
  logic [7:0]  left_exponent;
  logic [7:0]  right_exponent;
  logic [7:0]  left_minus_right;
  logic [7:0]  right_minus_left;

  assign float_arith = is_float_arith(format_code, function_code);
  assign float_add = float_arith && function_code == FUNCTION_ADD;
  assign float_order = float_arith && function_code != FUNCTION_ADD;
  assign signed_order = format_code == FORMAT_S32;

  // Detect NaN operands of f32 add, min and max
  assign left_nan = float_arith && (&left_value[30:23]) && (|left_value[22:0]);
  assign right_nan = float_arith && (&right_value[30:23]) && (|right_value[22:0]);

  // Compare magnitudes, then settle the order by the signs
  // An f32 add orders by magnitude, so the larger magnitude is always the minuend.
  // Of two negative f32 values the larger magnitude is the lower; of two signs the
  // negative value is the lower, so -0 lies below +0.
  assign left_sign = left_value[31];
  assign right_sign = right_value[31];
  assign magnitude_less = left_value[30:0] < right_value[30:0];

  always_comb begin
    if (float_add) swapped = magnitude_less;
    else if (left_sign == right_sign) swapped = (float_order && left_sign) ? !magnitude_less : magnitude_less;
    else if (float_order || signed_order) swapped = left_sign;
    else swapped = right_sign;
  end

  // Replace NaN operands by the canonical NaN
  assign left_clean = left_nan ? F32_CANONICAL_NAN : left_value;
  assign right_clean = right_nan ? F32_CANONICAL_NAN : right_value;

  // Put the larger operand first
  assign big_value = swapped ? right_clean : left_clean;
  assign small_value = swapped ? left_clean : right_clean;

  // Take the exponent difference in both directions, a subnormal at exponent 1
  assign left_exponent = left_value[30:23] | {7'd0, ~|left_value[30:23]};
  assign right_exponent = right_value[30:23] | {7'd0, ~|right_value[30:23]};
  assign left_minus_right = left_exponent - right_exponent;
  assign right_minus_left = right_exponent - left_exponent;
  assign exponent_difference = swapped ? right_minus_left : left_minus_right;

endmodule
