// Bit synchronizer with random one-cycle arrival

module rsu_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic sync_stage1;
  logic sync_stage2;

  // Let a changed input reach the first stage one cycle late at random, as it can after metastability.
  // Simulation only, to exercise every crossing with both arrival cycles.
  logic sync_late;

  always_ff @(posedge clk) begin
    if (async_in != sync_stage1 && !sync_late && $urandom_range(1) == 1) begin
      sync_late <= 1'b1;
    end else begin
      sync_stage1 <= async_in;
      sync_late <= 1'b0;
    end
    sync_stage2 <= sync_stage1;
  end

  assign sync_out = sync_stage2;

endmodule
