// Reset synchronizer

module rsu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_en,
  output logic rst
);

  logic rst_n_sync;

  // Sample the pin
  rsu_sync u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (rst_n_sync)
  );

  // Hold reset off while scan_en is high so that the pin cannot disturb shifting. In capture the two
  // stages hold scan-loaded values and drive reset like any other state bit.
  assign rst = !rst_n_sync && !scan_en;

endmodule
