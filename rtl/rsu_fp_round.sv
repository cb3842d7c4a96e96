// Normalize, round and pack

module rsu_fp_round
  import rsu_pkg::*;
(
  input  logic [27:0] sum,
  input  logic [7:0]  big_exponent,
  input  logic        big_sign,
  input  logic        subtract,
  input  logic        result_nan,
  input  logic        result_infinite,
  output logic [31:0] result
);

  logic [7:0]  exponent;
  logic        lowest_exponent;

  assign exponent = big_exponent | {7'd0, ~|big_exponent};
  assign lowest_exponent = exponent == 8'd1;

  // Rounded candidates
  // A sum that needs rounding moves by one place at most: right on a carry out,
  // left after a subtraction of operands two or more exponents apart. Each
  // candidate is packed with its exponent and rounded in parallel; a carry of
  // the rounding runs into the exponent and reaches infinity by itself.
  logic [30:0] right_packed;
  logic [30:0] level_packed;
  logic [30:0] left_packed;
  logic        right_round;
  logic        level_round;
  logic        left_round;
  logic [30:0] right_rounded;
  logic [30:0] level_rounded;
  logic [30:0] left_rounded;

  assign right_packed = {exponent + 8'd1, sum[26:4]};
  assign level_packed = {sum[26] ? exponent : 8'd0, sum[25:3]};
  assign left_packed = {exponent - 8'd1, sum[24:2]};

  // Round to nearest even
  assign right_round = sum[3] && (|sum[2:0] || sum[4]);
  assign level_round = sum[2] && (|sum[1:0] || sum[3]);
  assign left_round = sum[1] && (sum[0] || sum[2]);

  assign right_rounded = right_packed + {30'd0, right_round};
  assign level_rounded = level_packed + {30'd0, level_round};
  assign left_rounded = left_packed + {30'd0, left_round};

  // Exact candidate after cancellation
  // Two or more leading zeros come only from operands at most one exponent
  // apart, so the difference is exact. The shift stops at the subnormal
  // exponent: a marker bit at that place ends the leading-zero count.
  logic [7:0]  shift_limit;
  logic [26:0] limit_marker;
  logic [26:0] counted;
  logic [4:0]  shift;
  logic [23:0] normalized;
  logic [2:0]  normalized_unused;
  logic [7:0]  shifted_exponent;
  logic [30:0] exact_packed;

  assign shift_limit = exponent - 8'd1;

  always_comb begin
    limit_marker = 27'd0;
    if (shift_limit < 8'd27) limit_marker[5'd26 - shift_limit[4:0]] = 1'b1;
  end

  assign counted = sum[26:0] | limit_marker;

  always_comb begin
    shift = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (counted[i]) shift = 5'(26 - i);
    end
  end

  assign {normalized, normalized_unused} = sum[26:0] << shift;
  assign shifted_exponent = exponent - {3'd0, shift};
  assign exact_packed = {normalized[23] ? shifted_exponent : 8'd0, normalized[22:0]};

  // Choose the candidate and the sign
  logic [30:0] magnitude;
  logic        exact_zero;
  logic        sign;
  logic        overflow;

  always_comb begin
    if (sum[27]) magnitude = right_rounded;
    else if (sum[26] || lowest_exponent) magnitude = level_rounded;
    else if (sum[25]) magnitude = left_rounded;
    else magnitude = exact_packed;
  end

  // Give an exact zero of a difference the positive sign
  assign exact_zero = ~|sum;
  assign sign = big_sign && !(exact_zero && subtract);
  assign overflow = sum[27] && exponent == 8'd254;

  // Select special results
  always_comb begin
    if (result_nan) result = F32_CANONICAL_NAN;
    else if (result_infinite || overflow) result = {big_sign, 8'hFF, 23'd0};
    else result = {sign, magnitude};
  end

endmodule
