// Clock gate edge checks at the top

bind colugo_rsu gate_edge_pins #(.TILES(8), .HAS_SEQUENCER(1'b1), .RESET_LOW(1'b1), .RESET_EDGES(5)) u_gate_edge_pins (
  .clk     (clk),
  .reset   (rst_n),
  .scan_en (scan_en)
);
