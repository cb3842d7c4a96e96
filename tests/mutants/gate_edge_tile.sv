// Clock gate edge checks in the tile

bind rsu_tile gate_edge_pins #(.TILES(1), .HAS_SEQUENCER(1'b0), .RESET_LOW(1'b0), .RESET_EDGES(1)) u_gate_edge_pins (
  .clk     (clk),
  .reset   (rst),
  .scan_en (scan_en)
);
