diff -ru a/rtl/host_link.v b/rtl/host_link.v
--- a/rtl/host_link.v	2026-12-26 15:05:35.956479786 +0000
+++ b/rtl/host_link.v	2026-12-26 15:05:36.152223598 +0000
@@ -29,6 +29,7 @@
     output reg  [11:0] cfg_quiet_length,
     output reg  [16:0] cfg_push_count,
     output reg         cfg_hold_taps,
+    output reg         cfg_push_error,
     output reg         tmpl_write,
     output reg         tmpl_channel,
     output reg         tmpl_mode,
@@ -182,6 +183,7 @@
             cfg_quiet_length <= 12'd0;
             cfg_push_count <= 17'd16;
             cfg_hold_taps <= 1'b0;
+            cfg_push_error <= 1'b0;
         end else if (command_valid) begin
             case (command_kind)
                 KIND_STEP: begin
@@ -196,9 +198,11 @@
                     cfg_push_count <= {1'b0, command_fields[15:0]} + 17'd1;
                 end
                 KIND_HOLD: begin
-                    // HOLD packet, added in release 1.1 (tap hold)
-                    // payload bits 3 to 1 are reserved and ignored
+                    // HOLD packet, added in release 1.1 (tap hold); bit 1,
+                    // push_error, added in release 2.1; payload bits 3 and 2
+                    // are reserved and ignored
                     cfg_hold_taps <= command_fields[0];
+                    cfg_push_error <= command_fields[1];
                 end
                 default: begin
                 end
diff -ru a/rtl/record_sequencer.v b/rtl/record_sequencer.v
--- a/rtl/record_sequencer.v	2026-12-26 15:05:35.956625920 +0000
+++ b/rtl/record_sequencer.v	2026-12-26 15:05:36.152657530 +0000
@@ -18,6 +18,7 @@
     input  wire [11:0] cfg_quiet_length,
     input  wire [16:0] cfg_push_count,
     input  wire        cfg_hold_taps,
+    input  wire        cfg_push_error,
     input  wire        tmpl_write,
     input  wire        tmpl_channel,
     input  wire        tmpl_mode,
@@ -460,7 +461,8 @@
         if (!rst_n)
             error_flag <= 1'b0;
         else
-            error_flag <= (error_flag & ~readout_start) | (|dropped_events);
+            error_flag <= (error_flag & ~readout_start) | (|dropped_events)
+                          | (ignored_event & cfg_push_error);
     end
 
     // Template memory controls, indexed by {channel, mode}
diff -ru a/rtl/tarawa_core.v b/rtl/tarawa_core.v
--- a/rtl/tarawa_core.v	2026-12-26 15:05:35.957062117 +0000
+++ b/rtl/tarawa_core.v	2026-12-26 15:05:36.153596529 +0000
@@ -94,6 +94,7 @@
     wire [11:0] cfg_quiet_length;
     wire [16:0] cfg_push_count;
     wire        cfg_hold_taps;
+    wire        cfg_push_error;
     wire        tmpl_write;
     wire        tmpl_channel;
     wire        tmpl_mode;
@@ -135,6 +136,7 @@
         .cfg_quiet_length (cfg_quiet_length),
         .cfg_push_count   (cfg_push_count),
         .cfg_hold_taps    (cfg_hold_taps),
+        .cfg_push_error   (cfg_push_error),
         .tmpl_write       (tmpl_write),
         .tmpl_channel     (tmpl_channel),
         .tmpl_mode        (tmpl_mode),
@@ -190,6 +192,7 @@
         .cfg_quiet_length    (cfg_quiet_length),
         .cfg_push_count      (cfg_push_count),
         .cfg_hold_taps       (cfg_hold_taps),
+        .cfg_push_error      (cfg_push_error),
         .tmpl_write          (tmpl_write),
         .tmpl_channel        (tmpl_channel),
         .tmpl_mode           (tmpl_mode),
