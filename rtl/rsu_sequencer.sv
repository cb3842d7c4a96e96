// Pass sequencer

module rsu_sequencer
  import rsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    reset_pin_n, // raw pin, checks only
  input  logic                    stall,
  input  logic                    clock_gate_force,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic                    beat_slot,
  input  logic                    beat_index,
  input  logic [1:0]              beat_kind,
  input  logic [1:0]              beat_format,
  input  logic [2:0]              beat_function,
  input  logic [1:0]              beat_chain,
  input  logic                    beat_first,
  input  logic                    beat_keep_total,
  input  logic                    beat_spill,
  input  logic [7:0]              beat_entry,

  input  logic [ELEMENT_BITS-1:0] beat_total,
  output logic [ELEMENT_BITS-2:0] carry_out,

  output logic [1:0]              total_write_valid,
  output logic [9:0]              total_write_lane,
  output logic [63:0]             total_write_value,

  output logic                    spill_last_next,
  output logic                    out_valid,
  output logic                    out_last,
  output logic                    out_slot,
  output logic                    out_spill,
  output logic [7:0]              out_entry,
  output logic                    busy
);

  // Tag stage k holds the beat that entered the tile input register k edges ago
  localparam int STAGES = 20;
  localparam int CARRY_STAGE = 14;
  localparam int TOTAL_STAGE = 15;
  localparam int SLOW_STAGE = 16;
  localparam int CONTROL_STAGES = SLOW_STAGE + 1;
  localparam int OUTPUT_STAGE = STAGES - 1;

  localparam logic [ELEMENT_BITS-2:0] CARRY_EMPTY = {1'b1, 32'h0000_0000};

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_enable;

  // Beat fields at the carry, total and slow stages
  logic       carry_last;
  logic       carry_first;
  logic       carry_flush;
  logic [1:0] carry_chain;
  logic       carry_pass;
  logic       carry_read;

  logic       total_last;
  logic       total_first;
  logic       total_flush;
  logic       total_keep;
  logic [1:0] total_chain;
  logic [4:0] total_lane;
  logic       total_pass;
  logic       total_slow;
  logic       total_fast;

  logic       slow_last;
  logic       slow_keep;
  logic [1:0] slow_chain;
  logic [4:0] slow_lane;
  logic       slow_update;

  // Carry loop
  logic                    unit_slow_valid;
  logic [ELEMENT_BITS-1:0] unit_fast_result;
  logic [ELEMENT_BITS-1:0] unit_slow_result;
  logic [ELEMENT_BITS-2:0] fast_value;
  logic [1:0]              unused_segment;
  logic [ELEMENT_BITS-2:0] slow_value;
  logic [ELEMENT_BITS-2:0] context_value [CHAINS];
  logic [ELEMENT_BITS-2:0] context_next [CHAINS];
  logic [CHAINS-1:0]       fast_hit;
  logic [CHAINS-1:0]       slow_hit;
  logic [CHAINS-1:0]       context_load;
  logic [CHAINS-1:0]       context_clk;
  logic [CHAINS-1:0]       chain_pending;
  logic                    carry_from_fast;
  logic                    carry_from_slow;
  logic [ELEMENT_BITS-2:0] carry_next;
  logic [ELEMENT_BITS-2:0] carry_q;
  logic                    carry_clk;

  // Totals write ports
  logic        write_fast_valid_q;
  logic        write_slow_valid_q;
  logic [4:0]  write_fast_lane_q;
  logic [4:0]  write_slow_lane_q;
  logic [31:0] write_fast_value_q;
  logic [31:0] write_slow_value_q;
  logic        write_fast_next;
  logic        write_slow_next;
  logic        write_clk;

  // Advance valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (!stall) begin
      stage_valid <= {stage_valid[STAGES-2:0], beat_valid};
    end
  end

  assign stage_enable = {stage_valid[STAGES-2:0], beat_valid};

  // Tag shadow pipeline. A forced gate still stops on a stall, so the stages hold.
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic       gated_clk;
    logic       last_q;
    logic       slot_q;
    logic       spill_q;
    logic [7:0] entry_q;
    logic       last_d;
    logic       slot_d;
    logic       spill_d;
    logic [7:0] entry_d;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((!stall && (stage_enable[k] || clock_gate_force)) || reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (k == 0) begin : g_head
      assign last_d = beat_index;
      assign slot_d = beat_slot;
      assign spill_d = beat_spill;
      assign entry_d = beat_entry;
    end else begin : g_body
      assign last_d = g_stage[k-1].last_q;
      assign slot_d = g_stage[k-1].slot_q;
      assign spill_d = g_stage[k-1].spill_q;
      assign entry_d = g_stage[k-1].entry_q;
    end

    always_ff @(posedge gated_clk) begin
      last_q <= last_d;
      slot_q <= slot_d;
      spill_q <= spill_d;
      entry_q <= entry_d;
    end

    // Carry the combining fields only as far as the slow stage
    if (k < CONTROL_STAGES) begin : g_control
      logic       flush_q;
      logic [1:0] chain_q;
      logic       first_q;
      logic       keep_q;
      logic [1:0] format_q;
      logic [2:0] function_q;
      logic       flush_d;
      logic [1:0] chain_d;
      logic       first_d;
      logic       keep_d;
      logic [1:0] format_d;
      logic [2:0] function_d;

      if (k == 0) begin : g_head
        assign flush_d = beat_kind == KIND_FLUSH;
        assign chain_d = beat_chain;
        assign first_d = beat_first;
        assign keep_d = beat_keep_total;
        assign format_d = beat_format;
        assign function_d = beat_function;
      end else begin : g_body
        assign flush_d = g_stage[k-1].g_control.flush_q;
        assign chain_d = g_stage[k-1].g_control.chain_q;
        assign first_d = g_stage[k-1].g_control.first_q;
        assign keep_d = g_stage[k-1].g_control.keep_q;
        assign format_d = g_stage[k-1].g_control.format_q;
        assign function_d = g_stage[k-1].g_control.function_q;
      end

      always_ff @(posedge gated_clk) begin
        flush_q <= flush_d;
        chain_q <= chain_d;
        first_q <= first_d;
        keep_q <= keep_d;
        format_q <= format_d;
        function_q <= function_d;
      end
    end
  end

  // Beat whose carry loads into carry_out at this edge
  assign carry_last = g_stage[CARRY_STAGE].last_q;
  assign carry_first = g_stage[CARRY_STAGE].g_control.first_q;
  assign carry_flush = g_stage[CARRY_STAGE].g_control.flush_q;
  assign carry_chain = g_stage[CARRY_STAGE].g_control.chain_q;
  assign carry_pass = !carry_last && carry_first;
  assign carry_read = stage_valid[CARRY_STAGE] && !carry_flush && !carry_pass;

  // Beat whose total arrives from tile 7 in this cycle
  assign total_last = g_stage[TOTAL_STAGE].last_q;
  assign total_first = g_stage[TOTAL_STAGE].g_control.first_q;
  assign total_flush = g_stage[TOTAL_STAGE].g_control.flush_q;
  assign total_keep = g_stage[TOTAL_STAGE].g_control.keep_q;
  assign total_chain = g_stage[TOTAL_STAGE].g_control.chain_q;
  assign total_lane = g_stage[TOTAL_STAGE].entry_q[4:0];
  assign total_pass = !total_last && total_first;
  assign total_slow = stage_valid[TOTAL_STAGE] && !total_flush && !total_pass && is_float_arith(g_stage[TOTAL_STAGE].g_control.format_q, g_stage[TOTAL_STAGE].g_control.function_q);
  assign total_fast = stage_valid[TOTAL_STAGE] && !total_flush && !total_slow;

  // Beat whose two-cycle result is ready in this cycle
  assign slow_last = g_stage[SLOW_STAGE].last_q;
  assign slow_keep = g_stage[SLOW_STAGE].g_control.keep_q;
  assign slow_chain = g_stage[SLOW_STAGE].g_control.chain_q;
  assign slow_lane = g_stage[SLOW_STAGE].entry_q[4:0];
  assign slow_update = stage_valid[SLOW_STAGE] && !g_stage[SLOW_STAGE].g_control.flush_q && !(!slow_last && g_stage[SLOW_STAGE].g_control.first_q) && is_float_arith(g_stage[SLOW_STAGE].g_control.format_q, g_stage[SLOW_STAGE].g_control.function_q);

  // Combine the running carry with the beat total
  rsu_carry_unit u_carry_unit (
    .clk              (clk),
    .rst              (reset),
    .stall            (stall),
    .clock_gate_force (clock_gate_force),
    .scan_en          (scan_en),
    .in_valid         (stage_valid[TOTAL_STAGE] && !total_flush),
    .in_format        (g_stage[TOTAL_STAGE].g_control.format_q),
    .in_function      (g_stage[TOTAL_STAGE].g_control.function_q),
    .in_pass          (total_pass),
    .in_left          ({1'b0, carry_q}),
    .in_right         (beat_total),
    .fast_result      (unit_fast_result),
    .slow_valid       (unit_slow_valid),
    .slow_result      (unit_slow_result)
  );

  // Keep empty flag and value, since a carry starts no segment
  assign fast_value = unit_fast_result[ELEMENT_BITS-2:0];
  assign slow_value = unit_slow_result[ELEMENT_BITS-2:0];
  assign unused_segment = {unit_fast_result[ELEMENT_S], unit_slow_result[ELEMENT_S]};

  // Update the chain contexts, the one-cycle result being the newer on a shared edge
  always_comb begin
    for (int k = 0; k < CHAINS; k++) begin
      fast_hit[k] = total_fast && total_chain == 2'(k);
      slow_hit[k] = slow_update && slow_chain == 2'(k);
      context_load[k] = (fast_hit[k] || slow_hit[k]) && !stall;
      context_next[k] = slow_value;
      if (fast_hit[k]) begin
        context_next[k] = fast_value;
      end
      chain_pending[k] = total_slow && total_chain == 2'(k);
    end
  end

  // Leave the force out of the context gates, because a context lives from pass to pass
  for (genvar k = 0; k < CHAINS; k++) begin : g_context
    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (context_load[k] || reset),
      .test_enable (scan_en),
      .gated_clk   (context_clk[k])
    );

    logic [ELEMENT_BITS-2:0] value_q;

    always_ff @(posedge context_clk[k]) begin
      if (reset) begin
        value_q <= CARRY_EMPTY;
      end else begin
        value_q <= context_next[k];
      end
    end

    assign context_value[k] = value_q;
  end

  // Pick the carry of the next beat, bypassing an update that lands at this edge
  assign carry_from_fast = total_fast && total_chain == carry_chain;
  assign carry_from_slow = slow_update && slow_chain == carry_chain;

  always_comb begin
    carry_next = context_value[carry_chain];
    if (carry_from_slow) begin
      carry_next = slow_value;
    end
    if (carry_from_fast) begin
      carry_next = fast_value;
    end
    if (carry_pass) begin
      carry_next = CARRY_EMPTY;
    end
  end

  rsu_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      ((!stall && (stage_valid[CARRY_STAGE] || clock_gate_force)) || reset),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_q <= carry_next;
  end

  // Write pass totals, the tile taking port 0 as the newer when both ports hit one lane
  assign write_fast_next = total_fast && total_last && total_keep;
  assign write_slow_next = slow_update && slow_last && slow_keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_fast_valid_q <= 1'b0;
      write_slow_valid_q <= 1'b0;
    end else if (!stall) begin
      write_fast_valid_q <= write_fast_next;
      write_slow_valid_q <= write_slow_next;
    end
  end

  rsu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((!stall && (write_fast_next || write_slow_next || clock_gate_force)) || reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_fast_lane_q <= total_lane;
    write_fast_value_q <= fast_value[31:0];
    write_slow_lane_q <= slow_lane;
    write_slow_value_q <= slow_value[31:0];
  end

  assign carry_out = carry_q;
  assign total_write_valid = {write_slow_valid_q, write_fast_valid_q};
  assign total_write_lane = {write_slow_lane_q, write_fast_lane_q};
  assign total_write_value = {write_slow_value_q, write_fast_value_q};

  // Flag a spill's last beat that enters the output stage at the next working edge
  assign spill_last_next = stage_valid[OUTPUT_STAGE-1] && g_stage[OUTPUT_STAGE-1].last_q && g_stage[OUTPUT_STAGE-1].spill_q;

  assign out_valid = stage_valid[OUTPUT_STAGE];
  assign out_last = g_stage[OUTPUT_STAGE].last_q;
  assign out_slot = g_stage[OUTPUT_STAGE].slot_q;
  assign out_spill = g_stage[OUTPUT_STAGE].spill_q;
  assign out_entry = g_stage[OUTPUT_STAGE].entry_q;
  assign busy = |stage_valid;

  // A beat never loads a carry that the two-cycle path is still computing
  sequencer_carry_finished: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pin_n !== 1'b1) (carry_read && !stall) |-> !chain_pending[carry_chain]);

  // The carry unit runs in step with the tag pipeline
  sequencer_slow_in_step: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pin_n !== 1'b1) unit_slow_valid == slow_update);

endmodule
