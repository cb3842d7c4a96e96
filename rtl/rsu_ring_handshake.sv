// Status snapshot crossing

module rsu_ring_handshake #(
  parameter int WIDTH = 18
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             reset_pin_n, // raw pin, checks only
  input  logic [WIDTH-1:0] core_value,
  input  logic             ring_clk,
  input  logic             ring_core_in_reset,
  output logic [WIDTH-1:0] ring_value
);

  logic             request;
  logic [WIDTH-1:0] hold;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             load;
  logic             capture;

  // Load the holding register and raise the request
  assign load = !core_rst && !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hold <= core_value;
    end
  end

  // Cross the request and the acknowledge
  rsu_sync u_request_sync (
    .clk      (ring_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  rsu_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Capture the snapshot on the ring side. The ring reset leaves this side running, so that a read right
  // after a ring reset returns a current value. While the core is in reset the snapshot reads as zero and
  // the request is not acknowledged.
  assign capture = request_sync && !acknowledge && !ring_core_in_reset;

  always_ff @(posedge ring_clk) begin
    acknowledge <= request_sync && !ring_core_in_reset;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_core_in_reset) begin
      ring_value <= '0;
    end else if (capture) begin
      ring_value <= hold;
    end
  end

  // Check the four-phase protocol
  hold_stable_during_request: assert property (@(posedge clk) request |=> $stable(hold));

  request_held_until_acknowledge: assert property (
    @(posedge clk) request && !acknowledge_sync && !core_rst |=> request);

  hold_settled_at_capture: assert property (@(posedge ring_clk) disable iff (reset_pin_n !== 1'b1) capture |-> $stable(hold));

endmodule
