// Significand alignment

module rsu_fp_align (
  input  logic [30:0] small_value,
  input  logic [7:0]  exponent_difference,
  output logic [26:0] aligned_significand
);

  logic [23:0] significand;
  logic [4:0]  shift;
  logic [53:0] extended;
  logic [53:0] shifted;
  logic        sticky;

  assign significand = {|small_value[30:23], small_value[22:0]};

  // Limit the shift to the width of the significand and its three low bits
  assign shift = exponent_difference > 8'd27 ? 5'd27 : exponent_difference[4:0];

  // Shift right and gather the bits below the sticky position
  assign extended = {significand, 30'd0};
  assign shifted = extended >> shift;
  assign sticky = |shifted[26:0];
  assign aligned_significand = {shifted[53:28], shifted[27] | sticky};

endmodule
