// Scratchpad SRAM clocks under the force bit

// The force that the SRAM clocks must show is taken from the ring node's MODE register, not from the
// synchronized bit in the core. Work is tracked as in spad_idle_check.
module spad_force_check #(
  parameter int BANKS = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic             core_reset,
  input logic             mode_force,
  input logic             operand_valid,
  input logic             operand_ready,
  input logic             result_valid,
  input logic             result_ready,
  input logic             bank_write,
  input logic [BANKS-1:0] bank_reset,
  input logic [BANKS-1:0] bank_stall,
  input logic [BANKS-1:0] bank_read,
  input logic [BANKS-1:0] bank_spill_last,
  input logic [BANKS-1:0] sram_enable,
  input logic [BANKS-1:0] sram_clk
);

  // The core sees a MODE write from the second clk edge after edge W, in a simulation without
  // metastability. The bank's force register takes the bit at the third edge and its gate passes the
  // fourth, so every SRAM clock follows the bit from exactly the fourth edge, in both directions.
  localparam int MODE_SEEN_EDGE = 2;
  localparam int SRAM_FOLLOW_EDGE = MODE_SEEN_EDGE + 2;

  logic armed = 1'b0;
  int   edges = 0;

  always @(posedge clk) begin
    if (core_reset === 1'b1 && rst_n === 1'b0)
      armed <= 1'b1;
  end

  // Schedule each change of the MODE bit against the clk edges made so far. A clk edge in the same
  // time step as edge W is counted before it, as the synchronizer samples the old value there.
  int   write_edge = -1000;
  logic force_before = 1'b0;
  logic force_after = 1'b0;
  logic forced = 1'b0;
  logic forced_last = 1'b0;
  logic cleared = 1'b0;
  int   sets = 0;
  int   clears = 0;

  always @(mode_force) begin
    force_before = (edges >= write_edge + SRAM_FOLLOW_EDGE) ? force_after : force_before;
    force_after = mode_force === 1'b1;
    write_edge = edges;
    if (armed) begin
      sets += int'(force_after);
      clears += int'(!force_after);
      $display("[%0t] spad force: MODE.clock_gate_force %0d at edge W, after clk edge %0d, SRAM clocks to follow from edge %0d",
               $realtime, force_after, edges, edges + SRAM_FOLLOW_EDGE);
    end
  end

  // Count warps from their transfer to their end, as spad_idle_check does
  logic ready_q = 1'b0;
  int   in_flight = 0;
  int   quiet_run = 0;

  always @(posedge clk) begin
    edges++;
    forced_last = forced;
    forced = (edges >= write_edge + SRAM_FOLLOW_EDGE) ? force_after : force_before;
    if (forced_last && !forced && armed)
      cleared = 1'b1;

    ready_q <= result_ready === 1'b1;
    if (core_reset === 1'b1 || bank_reset[0] === 1'b1) begin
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
  end

  // Mark each bank whose SRAM clock pin rose since the last falling edge of clk
  real fall_ns = -1.0;
  logic [BANKS-1:0] rose;
  logic [BANKS-1:0] access_q = '0;
  logic [BANKS-1:0] allowed_q = '0;

  always @(negedge clk) begin
    fall_ns <= $realtime;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    real  sram_rise_ns = -2.0;
    logic read_now;
    logic write_now;
    logic meet_q = 1'b0;

    always @(posedge sram_clk[b])
      sram_rise_ns = $realtime;

    assign rose[b] = sram_rise_ns > fall_ns;

    // Rebuild the bank's accesses from its inputs: a read, a write that goes ahead, or the held write
    // in the cycle after a read and a write met
    assign read_now = bank_read[b] === 1'b1 && bank_reset[b] === 1'b0;
    assign write_now = bank_spill_last[b] === 1'b1 && bank_stall[b] === 1'b0 && bank_reset[b] === 1'b0;

    always @(posedge clk) begin
      access_q[b] <= sram_enable[b] !== 1'b0;
      allowed_q[b] <= read_now || write_now || (meet_q && bank_reset[b] === 1'b0);
      meet_q <= read_now && write_now;
    end
  end

  sram_clock_forced: assert property (@(negedge clk) disable iff (!armed) forced |-> rose == '1)
    else $error("MODE.clock_gate_force set, but no SRAM clock edge in banks %b", ~rose);

  sram_idle_quiet: assert property (@(negedge clk) disable iff (!armed) !forced && quiet_run >= 2 |-> rose == '0)
    else $error("SRAM clock edge in banks %b after %0d idle cycles with the force clear", rose, quiet_run);

  sram_no_added_access: assert property (@(negedge clk) disable iff (!armed) (access_q & ~allowed_q) == '0)
    else $error("ce_in was 1 in banks %b with no read, write or held write", access_q & ~allowed_q);

  // Count the cycles that each rule judged
  int forced_cycles = 0;
  int forced_idle = 0;
  int forced_stalled = 0;
  int quiet_checked = 0;
  int quiet_after_clear = 0;
  int final_quiet = 0;

  always @(negedge clk) begin
    if (armed) begin
      if (forced) begin
        forced_cycles++;
        forced_idle += int'(quiet_run >= 2);
        forced_stalled += int'(bank_stall[0] === 1'b1);
      end else if (quiet_run >= 2) begin
        quiet_checked++;
        quiet_after_clear += int'(cleared);
      end
      final_quiet = forced ? 0 : quiet_run;
    end
  end

  final begin
    $display("spad force: %0d sets and %0d clears, %0d cycles forced (%0d idle, %0d stalled), %0d idle cycles checked with the force clear (%0d after a clear), final idle run %0d cycles",
             sets, clears, forced_cycles, forced_idle, forced_stalled, quiet_checked, quiet_after_clear, final_quiet);
  end

endmodule

`define SPAD_BANKS(signal) {u_bank7.signal, u_bank6.signal, u_bank5.signal, u_bank4.signal, \
                            u_bank3.signal, u_bank2.signal, u_bank1.signal, u_bank0.signal}

bind colugo_rsu spad_force_check u_spad_force (
  .clk             (clk),
  .rst_n           (rst_n),
  .core_reset      (core_reset),
  .mode_force      (u_ring_node.mode[0]),
  .operand_valid   (operand_valid),
  .operand_ready   (operand_ready),
  .result_valid    (result_valid),
  .result_ready    (result_ready),
  .bank_write      (out_valid && out_last && out_spill && !stall_column[0] && !tile_reset_q[0]),
  .bank_reset      (`SPAD_BANKS(reset)),
  .bank_stall      (`SPAD_BANKS(stall)),
  .bank_read       (`SPAD_BANKS(read_valid)),
  .bank_spill_last ({u_bank7.out_valid && u_bank7.out_last && u_bank7.out_spill,
                     u_bank6.out_valid && u_bank6.out_last && u_bank6.out_spill,
                     u_bank5.out_valid && u_bank5.out_last && u_bank5.out_spill,
                     u_bank4.out_valid && u_bank4.out_last && u_bank4.out_spill,
                     u_bank3.out_valid && u_bank3.out_last && u_bank3.out_spill,
                     u_bank2.out_valid && u_bank2.out_last && u_bank2.out_spill,
                     u_bank1.out_valid && u_bank1.out_last && u_bank1.out_spill,
                     u_bank0.out_valid && u_bank0.out_last && u_bank0.out_spill}),
  .sram_enable     (`SPAD_BANKS(u_sram.ce_in)),
  .sram_clk        (`SPAD_BANKS(u_sram.clk))
);

`undef SPAD_BANKS
