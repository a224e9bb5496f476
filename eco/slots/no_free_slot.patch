Release 2.1: req_throttle is also high while none of the 32 slots is free.
The slot table gives the inverse of its free-slot search to the scoreboard,
which adds it to the throttle register's next state. Applied to a copy of
release 2.0's sources.

--- a/rtl/rrc_core.sv
+++ b/rtl/rrc_core.sv
@@ -291,6 +291,7 @@
   logic         free_valid;
   logic [4:0]   free_slot;
   logic         slots_busy;
+  logic         no_free_slot;
 
   cone_expander u_cone_expander (
     .clk               (core_clk_gated),
@@ -345,6 +346,7 @@
     .close_ready       (close_ready),
     .free_valid        (free_valid),
     .free_slot         (free_slot),
+    .no_free_slot      (no_free_slot),
     .busy              (slots_busy)
   );
 
@@ -441,6 +443,7 @@
     .drain_times         (drain_times),
     .crossing_tick       (crossing_tick),
     .clear_busy          (clear_busy),
+    .no_free_slot        (no_free_slot),
     .close_valid         (close_valid),
     .close_slot          (close_slot),
     .close_crossing      (close_crossing),
--- a/rtl/scoreboard.sv
+++ b/rtl/scoreboard.sv
@@ -15,6 +15,7 @@
   input  logic [639:0] drain_times,
   input  logic         crossing_tick,
   input  logic         clear_busy,
+  input  logic         no_free_slot,
 
   input  logic         close_valid,
   input  logic [4:0]   close_slot,
@@ -603,7 +604,7 @@
       throttle_core <= 1'b1;
       credit_low <= 1'b0;
     end else begin
-      throttle_core <= clear_busy || initialize != 2'b00 || out_of_credit != 64'd0;
+      throttle_core <= clear_busy || initialize != 2'b00 || out_of_credit != 64'd0 || no_free_slot;
       credit_low <= credit_in_use != 64'd0;
     end
   end
--- a/rtl/slot_table.sv
+++ b/rtl/slot_table.sv
@@ -33,6 +33,7 @@
   input  logic        free_valid,
   input  logic [4:0]  free_slot,
 
+  output logic        no_free_slot,
   output logic        busy
 );
 
@@ -125,6 +126,8 @@
   assign free_pick = lowest_set(free_mask);
   assign merge_found = !merge_pick[5];
   assign free_found = !free_pick[5];
+  // Every slot is taken: the scoreboard holds throttle high meanwhile
+  assign no_free_slot = !free_found;
   assign merge_index = merge_pick[4:0];
   assign free_index = free_pick[4:0];
   // The distance is at most 15, so its low four bits are enough, and 3564
