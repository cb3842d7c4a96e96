// Clock-gated delay line

module rsu_delay #(
  parameter int WIDTH = 1,
  parameter int FIRST = 1,
  parameter int LAST = 1
) (
  input  logic [LAST:FIRST] stage_clock,
  input  logic [WIDTH-1:0]  data_in,
  output logic [WIDTH-1:0]  tap [FIRST:LAST]
);

  for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_stage
    logic [WIDTH-1:0] value;

    if (stage == FIRST) begin : g_head
      always_ff @(posedge stage_clock[stage]) value <= data_in;
    end else begin : g_body
      always_ff @(posedge stage_clock[stage]) value <= tap[stage-1];
    end

    assign tap[stage] = value;
  end

endmodule
