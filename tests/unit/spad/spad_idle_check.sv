// Scratchpad SRAM idle check

// The unit's work is tracked from its ports and the banks' write cycles, not from its busy flags.
module spad_idle_check #(
  parameter int BANKS = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic             core_reset,
  input logic             bank_reset,
  input logic             operand_valid,
  input logic             operand_ready,
  input logic             result_valid,
  input logic             result_ready,
  input logic             bank_write,
  input logic             mode_force,
  input logic [BANKS-1:0] sram_clk
);

  // In a simulation without metastability the SRAM clocks follow MODE.clock_gate_force from exactly the
  // fourth clk edge after edge W, whether it is set or cleared. The SRAM edge at a clk edge is therefore
  // forced when the bit sampled three edges earlier was 1.
  localparam int SRAM_FOLLOW_EDGE = 4;

  logic armed = 1'b0;
  logic ready_q = 1'b0;
  logic [BANKS-1:0] rose;
  real fall_ns = -1.0;
  int in_flight = 0;
  int quiet_run = 0;
  int quiet_checked = 0;
  int longest_quiet = 0;
  int quiet_edges = 0;
  int forced_skipped = 0;
  int clear_run = 0;
  logic forced = 1'b0;
  logic [SRAM_FOLLOW_EDGE-2:0] force_samples;

  always @(posedge clk) begin
    if (core_reset === 1'b1 && rst_n === 1'b0)
      armed <= 1'b1;
  end

  // Mark each bank whose SRAM clock pin rose since the last falling edge of clk, in step with clk or not
  always @(negedge clk) begin
    fall_ns <= $realtime;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    real sram_rise_ns = -2.0;

    always @(posedge sram_clk[b])
      sram_rise_ns = $realtime;

    assign rose[b] = sram_rise_ns > fall_ns;
  end

  // Count warps from their transfer to their end: a result transfer, or the bank write of a spill or flush.
  // A cycle is idle when no warp was in flight during it, so the cycle of a last write or transfer is not.
  always @(posedge clk) begin
    forced = force_samples[SRAM_FOLLOW_EDGE-2] !== 1'b0;
    force_samples = {force_samples[SRAM_FOLLOW_EDGE-3:0], mode_force};

    ready_q <= result_ready === 1'b1;
    if (core_reset === 1'b1 || bank_reset === 1'b1) begin
      in_flight = 0;
      quiet_run = 0;
    end else begin
      quiet_run = (in_flight == 0 && operand_valid !== 1'b1 && result_valid !== 1'b1) ? quiet_run + 1 : 0;
      if (operand_valid === 1'b1 && operand_ready === 1'b1)
        in_flight++;
      if (result_valid === 1'b1 && ready_q)
        in_flight--;
      if (bank_write === 1'b1)
        in_flight--;
    end

    // Report idle runs with the force clear, which are the runs that the rule below judges
    clear_run = (forced || quiet_run == 0) ? 0 : clear_run + 1;
    if (clear_run > longest_quiet)
      longest_quiet = clear_run;
  end

  sram_idle_quiet: assert property (@(negedge clk) disable iff (!armed) quiet_run >= 2 && !forced |-> rose == '0)
    else $error("SRAM clock edge in banks %b after %0d idle cycles with the force clear", rose, quiet_run);

  always @(negedge clk) begin
    if (armed && quiet_run >= 2) begin
      forced_skipped += int'(forced);
      quiet_checked += int'(!forced);
      quiet_edges += int'(!forced && rose != '0);
    end
  end

  final begin
    $display("spad idle: %0d idle cycles checked, %0d skipped under the force, longest idle run %0d cycles, final run %0d cycles, %0d with an SRAM edge",
             quiet_checked, forced_skipped, longest_quiet, clear_run, quiet_edges);
  end

endmodule

bind colugo_rsu spad_idle_check u_spad_idle (
  .clk           (clk),
  .rst_n         (rst_n),
  .core_reset    (core_reset),
  .bank_reset    (tile_reset_q[0]),
  .operand_valid (operand_valid),
  .operand_ready (operand_ready),
  .result_valid  (result_valid),
  .result_ready  (result_ready),
  .bank_write    (out_valid && out_last && out_spill && !stall_column[0] && !tile_reset_q[0]),
  .mode_force    (u_ring_node.mode[0]),
  .sram_clk      ({u_bank7.u_sram.clk, u_bank6.u_sram.clk, u_bank5.u_sram.clk, u_bank4.u_sram.clk,
                   u_bank3.u_sram.clk, u_bank2.u_sram.clk, u_bank1.u_sram.clk, u_bank0.u_sram.clk})
);
