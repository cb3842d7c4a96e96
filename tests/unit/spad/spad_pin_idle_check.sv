// Scratchpad SRAM idle check at the pins

// The unit's work is judged from the top's ports and the writes seen at the SRAM pins (spad_sram_probe),
// so the check binds to nothing that flattening removes. It reports with $error, because a bench may be
// built without --assert.
module spad_pin_idle_check #(
  parameter int BANKS = 8
) (
  input logic clk,
  input logic rst_n,
  input logic operand_valid,
  input logic operand_ready,
  input logic result_valid,
  input logic result_ready
);

  // The banks' reset rises at the third edge that samples rst_n low and falls at the third that samples it
  // high. Their SRAMs are clocked in the cycle after it, so the fourth edge high ends the first idle cycle.
  localparam int RESET_ENTRY_EDGES = 3;
  localparam int RESET_EXIT_EDGES = 4;

  logic   armed = 1'b0;
  logic   ready_q = 1'b0;
  int     low_run = 0;
  int     high_run = 0;
  int     open_work = 0;
  int     quiet_run = 0;
  longint edges_seen = 0;
  longint writes_seen = 0;
  longint new_edges;
  longint new_writes;
  int     quiet_checked = 0;
  int     longest_quiet = 0;

  // Count BANKS units for each warp from its transfer. A result transfer settles them all, and each SRAM
  // write of a spill or flush settles one. A cycle is idle when nothing was open during it.
  always @(posedge clk) begin
    ready_q <= result_ready === 1'b1;
    if (rst_n !== 1'b1) begin
      low_run++;
      high_run = 0;
      open_work = 0;
      quiet_run = 0;
      if (low_run >= RESET_ENTRY_EDGES && !armed) begin
        armed = 1'b1;
        if (spad_sram_tally::probes != BANKS) begin : sram_probes_bound
          $error("%0d SRAM probes bound, where the unit has %0d banks", spad_sram_tally::probes, BANKS);
        end
      end
    end else begin
      low_run = 0;
      high_run++;
      quiet_run = (high_run >= RESET_EXIT_EDGES && open_work == 0 && operand_valid !== 1'b1 &&
                   result_valid !== 1'b1) ? quiet_run + 1 : 0;
      if (operand_valid === 1'b1 && operand_ready === 1'b1)
        open_work += BANKS;
      if (result_valid === 1'b1 && ready_q)
        open_work -= BANKS;
    end
    if (quiet_run > longest_quiet)
      longest_quiet = quiet_run;
  end

  // Take the SRAM edges and writes of the last rising edge at the falling edge, clear of the race with it
  always @(negedge clk) begin
    new_edges = spad_sram_tally::clock_edges - edges_seen;
    new_writes = spad_sram_tally::writes - writes_seen;
    edges_seen = spad_sram_tally::clock_edges;
    writes_seen = spad_sram_tally::writes;
    open_work -= int'(new_writes);

    if (armed && rst_n === 1'b1) begin
      if (open_work < 0) begin : sram_writes_owed
        $error("%0d more SRAM writes than the transferred warps can make", -open_work);
      end
      if (quiet_run >= 2) begin
        quiet_checked++;
        if (new_edges != 0) begin : sram_idle_quiet
          $error("%0d SRAM clock edges after %0d idle cycles", new_edges, quiet_run);
        end
      end
    end
  end

  // Print the summary only when asked, because sign-off wants BENCH PASS as the last line of a run
  final begin
    if ($test$plusargs("spad_idle_report"))
      $display("spad idle at the pins: %0d probes, %0d idle cycles checked, longest idle run %0d cycles, final run %0d cycles",
               spad_sram_tally::probes, quiet_checked, longest_quiet, quiet_run);
  end

endmodule

bind colugo_rsu spad_pin_idle_check u_spad_pin_idle (
  .clk           (clk),
  .rst_n         (rst_n),
  .operand_valid (operand_valid),
  .operand_ready (operand_ready),
  .result_valid  (result_valid),
  .result_ready  (result_ready)
);
