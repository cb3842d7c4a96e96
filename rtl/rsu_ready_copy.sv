// Result ready and valid copy

module rsu_ready_copy (
  input  logic clk,
  input  logic reset,
  input  logic reset_ahead,
  input  logic result_ready,
  input  logic result_load,
  output logic valid,
  output logic stall
);

  logic ready_q;
  logic valid_q;

  // Sample ready every cycle
  always_ff @(posedge clk) begin
    ready_q <= result_ready;
  end

  // Hold valid through a stall, load it with the last beat of a result
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= !reset_ahead && (stall || result_load);
    end
  end

  assign valid = valid_q;
  assign stall = valid_q && !ready_q;

endmodule
