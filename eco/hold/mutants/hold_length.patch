deliberate test bug: HOLD length wrong: the deframer expects four nibbles for opcode 6.
Applied on top of the patched release 1.1 copy; the testbench must fail on it.

--- a/rtl/host_link.v
+++ b/rtl/host_link.v
@@ -130,7 +130,7 @@
             4'h3: expected_length = 4'd6;
             4'h4: expected_length = 4'd9;
             4'h5: expected_length = 4'd2;
-            4'h6: expected_length = 4'd3;
+            4'h6: expected_length = 4'd4;
             default: expected_length = 4'd0;
         endcase
     end
