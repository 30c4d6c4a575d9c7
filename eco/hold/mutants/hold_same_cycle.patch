deliberate test bug: the setting applied in the same cycle a record starts: a HOLD leaving the command FIFO in that cycle reaches the record (E5 variant).
Applied on top of the patched release 1.1 copy; the testbench must fail on it.

--- a/rtl/host_link.v
+++ b/rtl/host_link.v
@@ -28,7 +28,7 @@
     output reg  [11:0] cfg_quiet_start,
     output reg  [11:0] cfg_quiet_length,
     output reg  [16:0] cfg_push_count,
-    output reg         cfg_hold_taps,
+    output wire        cfg_hold_taps,
     output reg         tmpl_write,
     output reg         tmpl_channel,
     output reg         tmpl_mode,
@@ -174,6 +174,10 @@
     assign command_fields = command_entry[27:0];
 
     // Settings
+    reg hold_setting;
+    assign cfg_hold_taps = (command_valid & (command_kind == KIND_HOLD)) ?
+                           command_fields[0] : hold_setting;
+
     always @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             cfg_mu <= 4'd15;
@@ -181,7 +185,7 @@
             cfg_quiet_start <= 12'd0;
             cfg_quiet_length <= 12'd0;
             cfg_push_count <= 17'd16;
-            cfg_hold_taps <= 1'b0;
+            hold_setting <= 1'b0;
         end else if (command_valid) begin
             case (command_kind)
                 KIND_STEP: begin
@@ -197,7 +201,7 @@
                 end
                 KIND_HOLD: begin
                     // payload bits 3 to 1 are reserved and ignored
-                    cfg_hold_taps <= command_fields[0];
+                    hold_setting <= command_fields[0];
                 end
                 default: begin
                 end
