// Significand add and subtract

module rsu_fp_sum (
  input  logic [30:0] big_value,
  input  logic [26:0] aligned_significand,
  input  logic        subtract,
  output logic [27:0] sum
);

  logic [27:0] big_significand;
  logic [27:0] addend;

  assign big_significand = {1'b0, |big_value[30:23], big_value[22:0], 3'd0};

  // Subtract by adding the complement and a carry in
  assign addend = {1'b0, aligned_significand} ^ {28{subtract}};
  assign sum = big_significand + addend + {27'd0, subtract};

endmodule
