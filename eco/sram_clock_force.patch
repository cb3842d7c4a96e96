diff --git a/rtl/colugo_rsu.sv b/rtl/colugo_rsu.sv
--- a/rtl/colugo_rsu.sv
+++ b/rtl/colugo_rsu.sv
@@ -594,6 +594,7 @@ module colugo_rsu
     .reset            (tile_reset_q[0]),
     .reset_pin_n      (rst_n),
     .stall            (stall_column[0]),
+    .clock_gate_force (clock_gate_force),
     .scan_en          (scan_en),
     .read_valid       (read_valid),
     .read_valid_next  (read_valid_next),
@@ -620,6 +621,7 @@ module colugo_rsu
     .reset            (tile_reset_q[1]),
     .reset_pin_n      (rst_n),
     .stall            (stall_column[0]),
+    .clock_gate_force (clock_gate_force),
     .scan_en          (scan_en),
     .read_valid       (read_valid),
     .read_valid_next  (read_valid_next),
@@ -646,6 +648,7 @@ module colugo_rsu
     .reset            (tile_reset_q[2]),
     .reset_pin_n      (rst_n),
     .stall            (stall_column[1]),
+    .clock_gate_force (clock_gate_force),
     .scan_en          (scan_en),
     .read_valid       (read_valid),
     .read_valid_next  (read_valid_next),
@@ -672,6 +675,7 @@ module colugo_rsu
     .reset            (tile_reset_q[3]),
     .reset_pin_n      (rst_n),
     .stall            (stall_column[1]),
+    .clock_gate_force (clock_gate_force),
     .scan_en          (scan_en),
     .read_valid       (read_valid),
     .read_valid_next  (read_valid_next),
@@ -698,6 +702,7 @@ module colugo_rsu
     .reset            (tile_reset_q[4]),
     .reset_pin_n      (rst_n),
     .stall            (stall_column[2]),
+    .clock_gate_force (clock_gate_force),
     .scan_en          (scan_en),
     .read_valid       (read_valid),
     .read_valid_next  (read_valid_next),
@@ -724,6 +729,7 @@ module colugo_rsu
     .reset            (tile_reset_q[5]),
     .reset_pin_n      (rst_n),
     .stall            (stall_column[2]),
+    .clock_gate_force (clock_gate_force),
     .scan_en          (scan_en),
     .read_valid       (read_valid),
     .read_valid_next  (read_valid_next),
@@ -750,6 +756,7 @@ module colugo_rsu
     .reset            (tile_reset_q[6]),
     .reset_pin_n      (rst_n),
     .stall            (stall_column[3]),
+    .clock_gate_force (clock_gate_force),
     .scan_en          (scan_en),
     .read_valid       (read_valid),
     .read_valid_next  (read_valid_next),
@@ -776,6 +783,7 @@ module colugo_rsu
     .reset            (tile_reset_q[7]),
     .reset_pin_n      (rst_n),
     .stall            (stall_column[3]),
+    .clock_gate_force (clock_gate_force),
     .scan_en          (scan_en),
     .read_valid       (read_valid),
     .read_valid_next  (read_valid_next),
diff --git a/rtl/rsu_spad_bank.sv b/rtl/rsu_spad_bank.sv
--- a/rtl/rsu_spad_bank.sv
+++ b/rtl/rsu_spad_bank.sv
@@ -5,6 +5,7 @@ module rsu_spad_bank (
   input  logic        reset,
   input  logic        reset_pin_n, // raw pin, checks only
   input  logic        stall,
+  input  logic        clock_gate_force,
   input  logic        scan_en,
 
   input  logic        read_valid,
@@ -31,7 +32,9 @@ module rsu_spad_bank (
 );
 
   // Every gated register here holds a word for an unknown number of cycles, so
-  // its gate opens only for its own load and ignores the force.
+  // its gate opens only for its own load and ignores the force. The SRAM's
+  // gate takes the force, which adds edges but no access, since ce_in stays
+  // the access terms alone.
   localparam int SLOTS = 2;
 
   // SRAM port
@@ -85,8 +88,8 @@ module rsu_spad_bank (
   // because the read and spill terms come from the far bands. A spill's last
   // beat counts whether or not it stalls, to keep the stall path off the gate.
   always_ff @(posedge clk) begin
-    sram_clock_on_q <= reset || read_valid_next || spill_last_next || (out_valid && out_last && out_spill) ||
-                       write_meets_read;
+    sram_clock_on_q <= reset || clock_gate_force || read_valid_next || spill_last_next ||
+                       (out_valid && out_last && out_spill) || write_meets_read;
   end
 
   assign sram_gate_enable = sram_clock_on_q || held_valid_q;
