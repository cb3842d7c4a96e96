// Integer and bitwise combine

module rsu_int_alu
  import rsu_pkg::*;
(
  input  logic [2:0]  function_code,
  input  logic        use_choice,
  input  logic [31:0] left_value,
  input  logic [31:0] right_value,
  input  logic [31:0] choice_value,
  output logic [31:0] result
);

  always_comb begin
    case (function_code)
      FUNCTION_ADD: result = left_value + right_value;
      FUNCTION_AND: result = left_value & right_value;
      FUNCTION_OR: result = left_value | right_value;
      FUNCTION_XOR: result = left_value ^ right_value;
      default: result = choice_value;
    endcase
    if (use_choice) result = choice_value;
  end

endmodule
