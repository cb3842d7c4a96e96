// Scratchpad SRAM pin probe

package spad_sram_tally;

  int     probes = 0;
  longint clock_edges = 0;
  longint writes = 0;
  longint probe_edges [$];
  string  probe_names [$];

endpackage

module spad_sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int    index = -1;
  string sram_name;

  // Register the probe under its SRAM's name, so that a check can tell which SRAM clocks rose in a cycle
  initial begin
    sram_name = $sformatf("%m");
    for (int at = sram_name.len() - 1; at > 0; at--) begin
      if (sram_name[at] == ".") begin
        sram_name = sram_name.substr(0, at - 1);
        break;
      end
    end
    index = spad_sram_tally::probes;
    spad_sram_tally::probes++;
    spad_sram_tally::probe_edges.push_back(0);
    spad_sram_tally::probe_names.push_back(sram_name);
  end

  // Count every rising edge at the clock pin and every write that the SRAM takes on one
  always @(posedge clk) begin
    spad_sram_tally::clock_edges++;
    if (index >= 0)
      spad_sram_tally::probe_edges[index]++;
    if (ce_in === 1'b1 && we_in === 1'b1)
      spad_sram_tally::writes++;
  end

endmodule

bind fakeram_256x128 spad_sram_probe u_idle_probe (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
