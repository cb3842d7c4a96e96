// Error clear crossing

module rsu_ring_clear_crossing (
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic ring_reset_pin_n, // raw pin, checks only
  input  logic ring_clear,
  input  logic clk,
  input  logic core_rst,
  input  logic reset_pin_n, // raw pin, checks only
  output logic core_clear
);

  logic ring_reset_flag;
  logic clear_toggle;
  logic core_ring_reset;
  logic clear_toggle_sync;
  logic clear_toggle_seen;

  // Register the ring reset
  always_ff @(posedge ring_clk) begin
    ring_reset_flag <= ring_rst;
  end

  // Flip the toggle for each clear request. Return it to zero only from the second cycle of a ring reset
  // on. The core ignores the toggle while it sees ring_reset_flag, and the extra cycle lets that mask
  // reach the core before the toggle edge that the reset makes.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      if (ring_reset_flag) begin
        clear_toggle <= 1'b0;
      end
    end else if (ring_clear) begin
      clear_toggle <= !clear_toggle;
    end
  end

  // Cross the toggle and the mask
  rsu_sync u_reset_flag_sync (
    .clk      (clk),
    .async_in (ring_reset_flag),
    .sync_out (core_ring_reset)
  );

  rsu_sync u_toggle_sync (
    .clk      (clk),
    .async_in (clear_toggle),
    .sync_out (clear_toggle_sync)
  );

  // Turn each toggle edge into one core cycle of clear
  always_ff @(posedge clk) begin
    clear_toggle_seen <= clear_toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (core_rst || core_ring_reset) begin
      core_clear <= 1'b0;
    end else begin
      core_clear <= clear_toggle_sync != clear_toggle_seen;
    end
  end

  // Check the pulse and the reset mask
  clear_is_one_cycle: assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1) core_clear |=> !core_clear);

  no_clear_after_core_reset: assert property (@(posedge clk) core_rst |=> !core_clear);

  no_toggle_edge_when_mask_ends: assert property (
    @(posedge clk) disable iff (reset_pin_n !== 1'b1) $fell(core_ring_reset) |-> clear_toggle_sync == clear_toggle_seen);

  toggle_edges_spaced: assert property (@(posedge ring_clk) disable iff (ring_reset_pin_n !== 1'b1) $changed(clear_toggle) |=> $stable(clear_toggle));

endmodule
