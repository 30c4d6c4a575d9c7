deliberate test bug: the check nibble of a HOLD packet is not checked.
Applied on top of the patched release 1.1 copy; the testbench must fail on it.

--- a/rtl/host_link.v
+++ b/rtl/host_link.v
@@ -136,7 +136,8 @@
     end
 
     // The check nibble makes the XOR of the whole packet zero.
-    assign frame_good = (frame_length == expected_length) & (frame_check == 4'd0);
+    assign frame_good = (frame_length == expected_length) &
+                        ((frame_check == 4'd0) | (frame_opcode == 4'h6));
 
     // Packets that end before the core is out of reset are not taken.
     sync_bit u_core_released_sync (
