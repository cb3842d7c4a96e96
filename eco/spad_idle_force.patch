diff --git a/tests/unit/spad/spad_idle_check.sv b/tests/unit/spad/spad_idle_check.sv
--- a/tests/unit/spad/spad_idle_check.sv
+++ b/tests/unit/spad/spad_idle_check.sv
@@ -13,9 +13,15 @@ module spad_idle_check #(
   input logic             result_valid,
   input logic             result_ready,
   input logic             bank_write,
+  input logic             mode_force,
   input logic [BANKS-1:0] sram_clk
 );
 
+  // In a simulation without metastability the SRAM clocks follow MODE.clock_gate_force from exactly the
+  // fourth clk edge after edge W, whether it is set or cleared. The SRAM edge at a clk edge is therefore
+  // forced when the bit sampled three edges earlier was 1.
+  localparam int SRAM_FOLLOW_EDGE = 4;
+
   logic armed = 1'b0;
   logic ready_q = 1'b0;
   logic [BANKS-1:0] rose;
@@ -25,6 +31,10 @@ module spad_idle_check #(
   int quiet_checked = 0;
   int longest_quiet = 0;
   int quiet_edges = 0;
+  int forced_skipped = 0;
+  int clear_run = 0;
+  logic forced = 1'b0;
+  logic [SRAM_FOLLOW_EDGE-2:0] force_samples;
 
   always @(posedge clk) begin
     if (core_reset === 1'b1 && rst_n === 1'b0)
@@ -48,6 +58,9 @@ module spad_idle_check #(
   // Count warps from their transfer to their end: a result transfer, or the bank write of a spill or flush.
   // A cycle is idle when no warp was in flight during it, so the cycle of a last write or transfer is not.
   always @(posedge clk) begin
+    forced = force_samples[SRAM_FOLLOW_EDGE-2] !== 1'b0;
+    force_samples = {force_samples[SRAM_FOLLOW_EDGE-3:0], mode_force};
+
     ready_q <= result_ready === 1'b1;
     if (core_reset === 1'b1 || bank_reset === 1'b1) begin
       in_flight = 0;
@@ -61,23 +74,27 @@ module spad_idle_check #(
       if (bank_write === 1'b1)
         in_flight--;
     end
-    if (quiet_run > longest_quiet)
-      longest_quiet = quiet_run;
+
+    // Report idle runs with the force clear, which are the runs that the rule below judges
+    clear_run = (forced || quiet_run == 0) ? 0 : clear_run + 1;
+    if (clear_run > longest_quiet)
+      longest_quiet = clear_run;
   end
 
-  sram_idle_quiet: assert property (@(negedge clk) disable iff (!armed) quiet_run >= 2 |-> rose == '0)
-    else $error("SRAM clock edge in banks %b after %0d idle cycles", rose, quiet_run);
+  sram_idle_quiet: assert property (@(negedge clk) disable iff (!armed) quiet_run >= 2 && !forced |-> rose == '0)
+    else $error("SRAM clock edge in banks %b after %0d idle cycles with the force clear", rose, quiet_run);
 
   always @(negedge clk) begin
     if (armed && quiet_run >= 2) begin
-      quiet_checked++;
-      quiet_edges += int'(rose != '0);
+      forced_skipped += int'(forced);
+      quiet_checked += int'(!forced);
+      quiet_edges += int'(!forced && rose != '0);
     end
   end
 
   final begin
-    $display("spad idle: %0d idle cycles checked, longest idle run %0d cycles, final run %0d cycles, %0d with an SRAM edge",
-             quiet_checked, longest_quiet, quiet_run, quiet_edges);
+    $display("spad idle: %0d idle cycles checked, %0d skipped under the force, longest idle run %0d cycles, final run %0d cycles, %0d with an SRAM edge",
+             quiet_checked, forced_skipped, longest_quiet, clear_run, quiet_edges);
   end
 
 endmodule
@@ -92,6 +109,7 @@ bind colugo_rsu spad_idle_check u_spad_idle (
   .result_valid  (result_valid),
   .result_ready  (result_ready),
   .bank_write    (out_valid && out_last && out_spill && !stall_column[0] && !tile_reset_q[0]),
+  .mode_force    (u_ring_node.mode[0]),
   .sram_clk      ({u_bank7.u_sram.clk, u_bank6.u_sram.clk, u_bank5.u_sram.clk, u_bank4.u_sram.clk,
                    u_bank3.u_sram.clk, u_bank2.u_sram.clk, u_bank1.u_sram.clk, u_bank0.u_sram.clk})
 );
diff --git a/tests/unit/spad/spad_pin_idle_check.sv b/tests/unit/spad/spad_pin_idle_check.sv
--- a/tests/unit/spad/spad_pin_idle_check.sv
+++ b/tests/unit/spad/spad_pin_idle_check.sv
@@ -11,7 +11,11 @@ module spad_pin_idle_check #(
   input logic operand_valid,
   input logic operand_ready,
   input logic result_valid,
-  input logic result_ready
+  input logic result_ready,
+  input logic ring_clk,
+  input logic ring_rst_n,
+  input logic ring_in_valid,
+  input logic [7:0] ring_in_data
 );
 
   // The banks' reset rises at the third edge that samples rst_n low and falls at the third that samples it
@@ -19,6 +23,20 @@ module spad_pin_idle_check #(
   localparam int RESET_ENTRY_EDGES = 3;
   localparam int RESET_EXIT_EDGES = 4;
 
+  // In a simulation without metastability the SRAM clocks follow MODE.clock_gate_force from exactly the
+  // fourth clk edge after edge W, whether it is set or cleared. The SRAM edge at a clk edge is therefore
+  // forced when the bit sampled three edges earlier was 1.
+  localparam int SRAM_FOLLOW_EDGE = 4;
+
+  // Frame symbols and the register address of MODE
+  localparam int SYMBOL_HOP = 0;
+  localparam int SYMBOL_COMMAND = 1;
+  localparam int SYMBOL_DATA_LOW = 2;
+  localparam int SYMBOL_DATA_HIGH = 3;
+  localparam int SYMBOL_PAST_END = 4;
+  localparam int COMMAND_WRITE = 4;
+  localparam logic [3:0] ADDRESS_MODE = 4'd0;
+
   logic   armed = 1'b0;
   logic   ready_q = 1'b0;
   int     low_run = 0;
@@ -31,10 +49,104 @@ module spad_pin_idle_check #(
   longint new_writes;
   int     quiet_checked = 0;
   int     longest_quiet = 0;
+  int     clear_run = 0;
+  int     forced_skipped = 0;
+  int     forced_checked = 0;
+  int     missing;
+  string  missing_names;
+  longint probe_edges_seen [$];
+
+  // Follow the ring node's MODE.clock_gate_force from the ring pins, frame by frame
+  // The ring reset pin is asynchronous. Where it changes in the time step of a ring_clk edge, the node may
+  // take either value, so the node is followed twice, copy 0 taking the pin as 0 and copy 1 as 1, and an
+  // SRAM edge is skipped where either copy has the force set, and required only where both have it set.
+  // The windows differ from the node's own only after such an edge. The bit starts unknown until the first
+  // ring reset, which counts as set for the skip and as clear for the requirement.
+  logic [1:0] reset_stage1 = 2'b11;
+  logic [1:0] reset_stage2 = 2'b11;
+  logic [1:0] frame_target = 2'b00;
+  logic [1:0] frame_write = 2'b00;
+  logic [3:0] frame_address [2];
+  logic [1:0] write_bit;
+  int         symbol_index [2] = '{0, 0};
+  logic [1:0] mode_force = 2'bxx;
+  logic [1:0] mode_known = 2'b00;
+  logic       valid_at_edge = 1'b0;
+  logic [7:0] data_at_edge = 8'd0;
+  int         ring_edges = 0;
+  realtime    reset_pin_change_ns = -1.0;
+  int         reset_pin_races = 0;
+  logic       forced = 1'b0;
+  logic [SRAM_FOLLOW_EDGE-2:0][1:0] force_samples;
+  logic       force_held = 1'b0;
+  logic [SRAM_FOLLOW_EDGE-2:0] held_samples = '0;
+
+  always @(ring_rst_n)
+    reset_pin_change_ns = $realtime;
+
+  // Take the symbol at the edge, and step the node once the edge's own updates are done. A clk edge in
+  // the same time step then samples the old MODE, as the node's synchronizer does.
+  always @(posedge ring_clk) begin
+    valid_at_edge = ring_in_valid;
+    data_at_edge = ring_in_data;
+    ring_edges <= ring_edges + 1;
+  end
+
+  // Skip the event that some simulators make of the counter's initial value
+  always @(ring_edges) begin
+    logic pin;
+    logic in_reset;
+    logic symbol_valid;
+    if (ring_edges > 0) begin
+      reset_pin_races += int'(reset_pin_change_ns == $realtime);
+      for (int copy = 0; copy < 2; copy++) begin
+        pin = (reset_pin_change_ns == $realtime) ? copy[0] : ring_rst_n;
+        in_reset = !reset_stage2[copy];
+        symbol_valid = valid_at_edge && !in_reset;
+
+        // Write MODE at edge W, the edge that takes the data-high symbol of a full frame to this node
+        if (in_reset) begin
+          mode_force[copy] = 1'b0;
+          mode_known[copy] = 1'b1;
+        end else if (symbol_valid && symbol_index[copy] == SYMBOL_DATA_HIGH && frame_target[copy] &&
+                     frame_write[copy] && frame_address[copy] == ADDRESS_MODE) begin
+          mode_force[copy] = write_bit[copy];
+        end
+
+        // Keep the frame state
+        if (in_reset) begin
+          frame_target[copy] = 1'b0;
+          frame_write[copy] = 1'b0;
+        end else if (symbol_valid && symbol_index[copy] == SYMBOL_HOP) begin
+          frame_target[copy] = data_at_edge == 8'd0;
+        end else if (symbol_valid && symbol_index[copy] == SYMBOL_COMMAND) begin
+          frame_write[copy] = data_at_edge[COMMAND_WRITE];
+          frame_address[copy] = data_at_edge[3:0];
+        end else if (symbol_valid && symbol_index[copy] == SYMBOL_DATA_LOW) begin
+          write_bit[copy] = data_at_edge[0];
+        end
+
+        // Count symbols within a burst
+        if (!symbol_valid)
+          symbol_index[copy] = SYMBOL_HOP;
+        else if (symbol_index[copy] != SYMBOL_PAST_END)
+          symbol_index[copy]++;
+
+        // Synchronize the ring reset pin
+        reset_stage2[copy] = reset_stage1[copy];
+        reset_stage1[copy] = pin;
+      end
+    end
+  end
 
   // Count BANKS units for each warp from its transfer. A result transfer settles them all, and each SRAM
   // write of a spill or flush settles one. A cycle is idle when nothing was open during it.
   always @(posedge clk) begin
+    forced = force_samples[SRAM_FOLLOW_EDGE-2] !== 2'b00;
+    force_samples = {force_samples[SRAM_FOLLOW_EDGE-3:0], mode_force};
+    force_held = held_samples[SRAM_FOLLOW_EDGE-2];
+    held_samples = {held_samples[SRAM_FOLLOW_EDGE-3:0], mode_known == 2'b11 && mode_force === 2'b11};
+
     ready_q <= result_ready === 1'b1;
     if (rst_n !== 1'b1) begin
       low_run++;
@@ -57,8 +169,11 @@ module spad_pin_idle_check #(
       if (result_valid === 1'b1 && ready_q)
         open_work -= BANKS;
     end
-    if (quiet_run > longest_quiet)
-      longest_quiet = quiet_run;
+
+    // Report idle runs with the force clear, which are the runs that the rule below judges
+    clear_run = (forced || quiet_run == 0) ? 0 : clear_run + 1;
+    if (clear_run > longest_quiet)
+      longest_quiet = clear_run;
   end
 
   // Take the SRAM edges and writes of the last rising edge at the falling edge, clear of the race with it
@@ -73,20 +188,44 @@ module spad_pin_idle_check #(
       if (open_work < 0) begin : sram_writes_owed
         $error("%0d more SRAM writes than the transferred warps can make", -open_work);
       end
-      if (quiet_run >= 2) begin
+      if (quiet_run >= 2 && forced) begin
+        forced_skipped++;
+      end else if (quiet_run >= 2) begin
         quiet_checked++;
         if (new_edges != 0) begin : sram_idle_quiet
-          $error("%0d SRAM clock edges after %0d idle cycles", new_edges, quiet_run);
+          $error("%0d SRAM clock edges after %0d idle cycles with the force clear", new_edges, quiet_run);
         end
       end
     end
+
+    // Find the SRAM clocks that did not rise since the last falling edge
+    missing = 0;
+    missing_names = "";
+    for (int probe = 0; probe < spad_sram_tally::probes; probe++) begin
+      if (probe == probe_edges_seen.size())
+        probe_edges_seen.push_back(0);
+      if (spad_sram_tally::probe_edges[probe] == probe_edges_seen[probe]) begin
+        missing++;
+        missing_names = {missing_names, " ", spad_sram_tally::probe_names[probe]};
+      end
+      probe_edges_seen[probe] = spad_sram_tally::probe_edges[probe];
+    end
+
+    // Require an edge at every SRAM clock in a forced cycle, in reset or not
+    if (armed && force_held) begin
+      forced_checked++;
+      if (missing != 0) begin : sram_clock_forced
+        $error("MODE.clock_gate_force set, but no SRAM clock edge at %0d of %0d probes:%s", missing,
+               spad_sram_tally::probes, missing_names);
+      end
+    end
   end
 
   // Print the summary only when asked, because sign-off wants BENCH PASS as the last line of a run
   final begin
     if ($test$plusargs("spad_idle_report"))
-      $display("spad idle at the pins: %0d probes, %0d idle cycles checked, longest idle run %0d cycles, final run %0d cycles",
-               spad_sram_tally::probes, quiet_checked, longest_quiet, quiet_run);
+      $display("spad idle at the pins: %0d probes, %0d idle cycles checked, %0d skipped under the force, %0d forced cycles checked for every SRAM edge, %0d ring_clk edges that met a ring_rst_n change, longest idle run %0d cycles, final run %0d cycles",
+               spad_sram_tally::probes, quiet_checked, forced_skipped, forced_checked, reset_pin_races, longest_quiet, clear_run);
   end
 
 endmodule
@@ -97,5 +236,9 @@ bind colugo_rsu spad_pin_idle_check u_spad_pin_idle (
   .operand_valid (operand_valid),
   .operand_ready (operand_ready),
   .result_valid  (result_valid),
-  .result_ready  (result_ready)
+  .result_ready  (result_ready),
+  .ring_clk      (ring_clk),
+  .ring_rst_n    (ring_rst_n),
+  .ring_in_valid (ring_in_valid),
+  .ring_in_data  (ring_in_data)
 );
diff --git a/tests/unit/spad/spad_sram_probe.sv b/tests/unit/spad/spad_sram_probe.sv
--- a/tests/unit/spad/spad_sram_probe.sv
+++ b/tests/unit/spad/spad_sram_probe.sv
@@ -5,6 +5,8 @@ package spad_sram_tally;
   int     probes = 0;
   longint clock_edges = 0;
   longint writes = 0;
+  longint probe_edges [$];
+  string  probe_names [$];
 
 endpackage
 
@@ -14,11 +16,29 @@ module spad_sram_probe (
   input logic we_in
 );
 
-  initial spad_sram_tally::probes++;
+  int    index = -1;
+  string sram_name;
+
+  // Register the probe under its SRAM's name, so that a check can tell which SRAM clocks rose in a cycle
+  initial begin
+    sram_name = $sformatf("%m");
+    for (int at = sram_name.len() - 1; at > 0; at--) begin
+      if (sram_name[at] == ".") begin
+        sram_name = sram_name.substr(0, at - 1);
+        break;
+      end
+    end
+    index = spad_sram_tally::probes;
+    spad_sram_tally::probes++;
+    spad_sram_tally::probe_edges.push_back(0);
+    spad_sram_tally::probe_names.push_back(sram_name);
+  end
 
   // Count every rising edge at the clock pin and every write that the SRAM takes on one
   always @(posedge clk) begin
     spad_sram_tally::clock_edges++;
+    if (index >= 0)
+      spad_sram_tally::probe_edges[index]++;
     if (ce_in === 1'b1 && we_in === 1'b1)
       spad_sram_tally::writes++;
   end
