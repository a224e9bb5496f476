Latency trial for the 64-link bench, never part of a release: every word
reaches the object FIFO four obj_clk cycles (12 core cycles) late, so every
object takes its slot and gives its requests 12 core cycles later than in
the chip. 'make slots-latency-trial' applies it to a scratch copy of the
64-link sources and passes only if the bench fails.

--- a/rtl/rrc_core.sv
+++ b/rtl/rrc_core.sv
@@ -153,12 +153,38 @@
     .framing_error (framing_error)
   );
 
+  // Latency trial: every word reaches the object FIFO four obj_clk cycles
+  // (12 core cycles) late
+  localparam int TRIAL_STAGES = 4;
+  logic        trial_valid [TRIAL_STAGES];
+  logic [31:0] trial_word [TRIAL_STAGES];
+  logic        trial_framing [TRIAL_STAGES];
+
+  always_ff @(posedge obj_clk_mux or negedge rst_n_obj) begin
+    if (!rst_n_obj) begin
+      for (int stage = 0; stage < TRIAL_STAGES; stage++) begin
+        trial_valid[stage] <= 1'b0;
+        trial_word[stage] <= 32'd0;
+        trial_framing[stage] <= 1'b0;
+      end
+    end else begin
+      trial_valid[0] <= word_valid;
+      trial_word[0] <= word;
+      trial_framing[0] <= framing_error;
+      for (int stage = 1; stage < TRIAL_STAGES; stage++) begin
+        trial_valid[stage] <= trial_valid[stage - 1];
+        trial_word[stage] <= trial_word[stage - 1];
+        trial_framing[stage] <= trial_framing[stage - 1];
+      end
+    end
+  end
+
   obj_fifo u_obj_fifo (
     .wr_clk        (obj_clk_mux),
     .wr_rst_n      (rst_n_obj),
-    .wr_valid      (word_valid),
-    .wr_data       (word),
-    .framing_error (framing_error),
+    .wr_valid      (trial_valid[TRIAL_STAGES - 1]),
+    .wr_data       (trial_word[TRIAL_STAGES - 1]),
+    .framing_error (trial_framing[TRIAL_STAGES - 1]),
     .dropped_pulse (),
     .rd_clk        (core_clk_gated),
     .rd_clk_free   (core_clk_occ),
