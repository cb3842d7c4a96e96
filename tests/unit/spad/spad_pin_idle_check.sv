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
  input logic result_ready,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic ring_in_valid,
  input logic [7:0] ring_in_data
);

  // The banks' reset rises at the third edge that samples rst_n low and falls at the third that samples it
  // high. Their SRAMs are clocked in the cycle after it, so the fourth edge high ends the first idle cycle.
  localparam int RESET_ENTRY_EDGES = 3;
  localparam int RESET_EXIT_EDGES = 4;

  // In a simulation without metastability the SRAM clocks follow MODE.clock_gate_force from exactly the
  // fourth clk edge after edge W, whether it is set or cleared. The SRAM edge at a clk edge is therefore
  // forced when the bit sampled three edges earlier was 1.
  localparam int SRAM_FOLLOW_EDGE = 4;

  // Frame symbols and the register address of MODE
  localparam int SYMBOL_HOP = 0;
  localparam int SYMBOL_COMMAND = 1;
  localparam int SYMBOL_DATA_LOW = 2;
  localparam int SYMBOL_DATA_HIGH = 3;
  localparam int SYMBOL_PAST_END = 4;
  localparam int COMMAND_WRITE = 4;
  localparam logic [3:0] ADDRESS_MODE = 4'd0;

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
  int     clear_run = 0;
  int     forced_skipped = 0;
  int     forced_checked = 0;
  int     missing;
  string  missing_names;
  longint probe_edges_seen [$];

  // Follow the ring node's MODE.clock_gate_force from the ring pins, frame by frame
  // The ring reset pin is asynchronous. Where it changes in the time step of a ring_clk edge, the node may
  // take either value, so the node is followed twice, copy 0 taking the pin as 0 and copy 1 as 1, and an
  // SRAM edge is skipped where either copy has the force set, and required only where both have it set.
  // The windows differ from the node's own only after such an edge. The bit starts unknown until the first
  // ring reset, which counts as set for the skip and as clear for the requirement.
  logic [1:0] reset_stage1 = 2'b11;
  logic [1:0] reset_stage2 = 2'b11;
  logic [1:0] frame_target = 2'b00;
  logic [1:0] frame_write = 2'b00;
  logic [3:0] frame_address [2];
  logic [1:0] write_bit;
  int         symbol_index [2] = '{0, 0};
  logic [1:0] mode_force = 2'bxx;
  logic [1:0] mode_known = 2'b00;
  logic       valid_at_edge = 1'b0;
  logic [7:0] data_at_edge = 8'd0;
  int         ring_edges = 0;
  realtime    reset_pin_change_ns = -1.0;
  int         reset_pin_races = 0;
  logic       forced = 1'b0;
  logic [SRAM_FOLLOW_EDGE-2:0][1:0] force_samples;
  logic       force_held = 1'b0;
  logic [SRAM_FOLLOW_EDGE-2:0] held_samples = '0;

  always @(ring_rst_n)
    reset_pin_change_ns = $realtime;

  // Take the symbol at the edge, and step the node once the edge's own updates are done. A clk edge in
  // the same time step then samples the old MODE, as the node's synchronizer does.
  always @(posedge ring_clk) begin
    valid_at_edge = ring_in_valid;
    data_at_edge = ring_in_data;
    ring_edges <= ring_edges + 1;
  end

  // Skip the event that some simulators make of the counter's initial value
  always @(ring_edges) begin
    logic pin;
    logic in_reset;
    logic symbol_valid;
    if (ring_edges > 0) begin
      reset_pin_races += int'(reset_pin_change_ns == $realtime);
      for (int copy = 0; copy < 2; copy++) begin
        pin = (reset_pin_change_ns == $realtime) ? copy[0] : ring_rst_n;
        in_reset = !reset_stage2[copy];
        symbol_valid = valid_at_edge && !in_reset;

        // Write MODE at edge W, the edge that takes the data-high symbol of a full frame to this node
        if (in_reset) begin
          mode_force[copy] = 1'b0;
          mode_known[copy] = 1'b1;
        end else if (symbol_valid && symbol_index[copy] == SYMBOL_DATA_HIGH && frame_target[copy] &&
                     frame_write[copy] && frame_address[copy] == ADDRESS_MODE) begin
          mode_force[copy] = write_bit[copy];
        end

        // Keep the frame state
        if (in_reset) begin
          frame_target[copy] = 1'b0;
          frame_write[copy] = 1'b0;
        end else if (symbol_valid && symbol_index[copy] == SYMBOL_HOP) begin
          frame_target[copy] = data_at_edge == 8'd0;
        end else if (symbol_valid && symbol_index[copy] == SYMBOL_COMMAND) begin
          frame_write[copy] = data_at_edge[COMMAND_WRITE];
          frame_address[copy] = data_at_edge[3:0];
        end else if (symbol_valid && symbol_index[copy] == SYMBOL_DATA_LOW) begin
          write_bit[copy] = data_at_edge[0];
        end

        // Count symbols within a burst
        if (!symbol_valid)
          symbol_index[copy] = SYMBOL_HOP;
        else if (symbol_index[copy] != SYMBOL_PAST_END)
          symbol_index[copy]++;

        // Synchronize the ring reset pin
        reset_stage2[copy] = reset_stage1[copy];
        reset_stage1[copy] = pin;
      end
    end
  end

  // Count BANKS units for each warp from its transfer. A result transfer settles them all, and each SRAM
  // write of a spill or flush settles one. A cycle is idle when nothing was open during it.
  always @(posedge clk) begin
    forced = force_samples[SRAM_FOLLOW_EDGE-2] !== 2'b00;
    force_samples = {force_samples[SRAM_FOLLOW_EDGE-3:0], mode_force};
    force_held = held_samples[SRAM_FOLLOW_EDGE-2];
    held_samples = {held_samples[SRAM_FOLLOW_EDGE-3:0], mode_known == 2'b11 && mode_force === 2'b11};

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

    // Report idle runs with the force clear, which are the runs that the rule below judges
    clear_run = (forced || quiet_run == 0) ? 0 : clear_run + 1;
    if (clear_run > longest_quiet)
      longest_quiet = clear_run;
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
      if (quiet_run >= 2 && forced) begin
        forced_skipped++;
      end else if (quiet_run >= 2) begin
        quiet_checked++;
        if (new_edges != 0) begin : sram_idle_quiet
          $error("%0d SRAM clock edges after %0d idle cycles with the force clear", new_edges, quiet_run);
        end
      end
    end

    // Find the SRAM clocks that did not rise since the last falling edge
    missing = 0;
    missing_names = "";
    for (int probe = 0; probe < spad_sram_tally::probes; probe++) begin
      if (probe == probe_edges_seen.size())
        probe_edges_seen.push_back(0);
      if (spad_sram_tally::probe_edges[probe] == probe_edges_seen[probe]) begin
        missing++;
        missing_names = {missing_names, " ", spad_sram_tally::probe_names[probe]};
      end
      probe_edges_seen[probe] = spad_sram_tally::probe_edges[probe];
    end

    // Require an edge at every SRAM clock in a forced cycle, in reset or not
    if (armed && force_held) begin
      forced_checked++;
      if (missing != 0) begin : sram_clock_forced
        $error("MODE.clock_gate_force set, but no SRAM clock edge at %0d of %0d probes:%s", missing,
               spad_sram_tally::probes, missing_names);
      end
    end
  end

  // Print the summary only when asked, because sign-off wants BENCH PASS as the last line of a run
  final begin
    if ($test$plusargs("spad_idle_report"))
      $display("spad idle at the pins: %0d probes, %0d idle cycles checked, %0d skipped under the force, %0d forced cycles checked for every SRAM edge, %0d ring_clk edges that met a ring_rst_n change, longest idle run %0d cycles, final run %0d cycles",
               spad_sram_tally::probes, quiet_checked, forced_skipped, forced_checked, reset_pin_races, longest_quiet, clear_run);
  end

endmodule

bind colugo_rsu spad_pin_idle_check u_spad_pin_idle (
  .clk           (clk),
  .rst_n         (rst_n),
  .operand_valid (operand_valid),
  .operand_ready (operand_ready),
  .result_valid  (result_valid),
  .result_ready  (result_ready),
  .ring_clk      (ring_clk),
  .ring_rst_n    (ring_rst_n),
  .ring_in_valid (ring_in_valid),
  .ring_in_data  (ring_in_data)
);
