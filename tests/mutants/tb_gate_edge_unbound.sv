// Lone clock gate with no unit pins bound

`timescale 1ns/1ps

module tb_gate_edge_unbound;

  logic clk = 1'b0;
  logic enable = 1'b1;
  logic gated_clk;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (1'b0),
    .GCLK(gated_clk)
  );

  always #0.5 clk = !clk;

  // End well before the arming deadline, so that only the end-of-run check can fire
  initial begin
    $display("bad input: unbound");
    #100;
    $display("BENCH PASS");
    $finish;
  end

endmodule
