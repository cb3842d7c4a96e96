// Scratchpad SRAM pin probe

package spad_sram_tally;

  int     probes = 0;
  longint clock_edges = 0;
  longint writes = 0;

endpackage

module spad_sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  initial spad_sram_tally::probes++;

  // Count every rising edge at the clock pin and every write that the SRAM takes on one
  always @(posedge clk) begin
    spad_sram_tally::clock_edges++;
    if (ce_in === 1'b1 && we_in === 1'b1)
      spad_sram_tally::writes++;
  end

endmodule

bind fakeram_256x128 spad_sram_probe u_idle_probe (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
