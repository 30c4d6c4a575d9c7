Release 1.1, tap hold: the RTL change (HOLD packet, hold_taps setting, and the
hold in the per-word update flag where it enters its pipeline). make hold_src
applies it to a copy under build/hold/src; rtl/ itself is release 1.0.

--- a/rtl/host_link.v
+++ b/rtl/host_link.v
@@ -28,6 +28,7 @@
     output reg  [11:0] cfg_quiet_start,
     output reg  [11:0] cfg_quiet_length,
     output reg  [16:0] cfg_push_count,
+    output reg         cfg_hold_taps,
     output reg         tmpl_write,
     output reg         tmpl_channel,
     output reg         tmpl_mode,
@@ -60,6 +61,7 @@
     localparam [2:0] KIND_COUNT    = 3'd3;
     localparam [2:0] KIND_TEMPLATE = 3'd4;
     localparam [2:0] KIND_READOUT  = 3'd5;
+    localparam [2:0] KIND_HOLD     = 3'd6;
 
     localparam [1:0] READOUT_IDLE   = 2'd0;
     localparam [1:0] READOUT_HEADER = 2'd1;
@@ -128,6 +130,7 @@
             4'h3: expected_length = 4'd6;
             4'h4: expected_length = 4'd9;
             4'h5: expected_length = 4'd2;
+            4'h6: expected_length = 4'd3;
             default: expected_length = 4'd0;
         endcase
     end
@@ -178,6 +181,7 @@
             cfg_quiet_start <= 12'd0;
             cfg_quiet_length <= 12'd0;
             cfg_push_count <= 17'd16;
+            cfg_hold_taps <= 1'b0;
         end else if (command_valid) begin
             case (command_kind)
                 KIND_STEP: begin
@@ -191,6 +195,10 @@
                 KIND_COUNT: begin
                     cfg_push_count <= {1'b0, command_fields[15:0]} + 17'd1;
                 end
+                KIND_HOLD: begin
+                    // payload bits 3 to 1 are reserved and ignored
+                    cfg_hold_taps <= command_fields[0];
+                end
                 default: begin
                 end
             endcase
--- a/rtl/record_sequencer.v
+++ b/rtl/record_sequencer.v
@@ -17,6 +17,7 @@
     input  wire [11:0] cfg_quiet_start,
     input  wire [11:0] cfg_quiet_length,
     input  wire [16:0] cfg_push_count,
+    input  wire        cfg_hold_taps,
     input  wire        tmpl_write,
     input  wire        tmpl_channel,
     input  wire        tmpl_mode,
@@ -78,6 +79,7 @@
     // simulation from a random start.
     reg        record_mode;
     reg        record_blank;
+    reg        record_hold;
     reg [3:0]  record_mu;
     reg [3:0]  record_kb;
     reg [11:0] record_quiet_start;
@@ -95,6 +97,7 @@
         if (!rst_n) begin
             record_mode <= 1'b0;
             record_blank <= 1'b0;
+            record_hold <= 1'b0;
             record_mu <= 4'd0;
             record_kb <= 4'd0;
             record_quiet_start <= 12'd0;
@@ -102,6 +105,7 @@
         end else begin
             record_mode <= word_mode;
             record_blank <= word_blank;
+            record_hold <= cfg_hold_taps;
             record_mu <= cfg_mu;
             record_kb <= cfg_kb;
             record_quiet_start <= cfg_quiet_start;
@@ -258,7 +262,9 @@
         end else if (step) begin
             valid_t <= reads_template;
             mode_t <= record_mode;
-            update_at <= {update_at[4:1], in_record & record_blank};
+            // A blank record adapts the taps unless it started with the taps
+            // held; each word carries its own record's decision.
+            update_at <= {update_at[4:1], in_record & record_blank & ~record_hold};
             averaged_at <= {averaged_at[4:1], averaged};
             first_at <= {first_at[4:1], first};
             quiet_at <= {quiet_at[3:1], in_quiet};
--- a/rtl/tarawa_core.v
+++ b/rtl/tarawa_core.v
@@ -93,6 +93,7 @@
     wire [11:0] cfg_quiet_start;
     wire [11:0] cfg_quiet_length;
     wire [16:0] cfg_push_count;
+    wire        cfg_hold_taps;
     wire        tmpl_write;
     wire        tmpl_channel;
     wire        tmpl_mode;
@@ -133,6 +134,7 @@
         .cfg_quiet_start  (cfg_quiet_start),
         .cfg_quiet_length (cfg_quiet_length),
         .cfg_push_count   (cfg_push_count),
+        .cfg_hold_taps    (cfg_hold_taps),
         .tmpl_write       (tmpl_write),
         .tmpl_channel     (tmpl_channel),
         .tmpl_mode        (tmpl_mode),
@@ -187,6 +189,7 @@
         .cfg_quiet_start     (cfg_quiet_start),
         .cfg_quiet_length    (cfg_quiet_length),
         .cfg_push_count      (cfg_push_count),
+        .cfg_hold_taps       (cfg_hold_taps),
         .tmpl_write          (tmpl_write),
         .tmpl_channel        (tmpl_channel),
         .tmpl_mode           (tmpl_mode),
