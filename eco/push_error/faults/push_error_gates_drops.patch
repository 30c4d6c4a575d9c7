deliberate test bug: push_error gates the dropped packets too, so with push_error = 0 a drop no longer raises host_error.

--- a/rtl/record_sequencer.v
+++ b/rtl/record_sequencer.v
@@ -461,7 +461,7 @@
         if (!rst_n)
             error_flag <= 1'b0;
         else
-            error_flag <= (error_flag & ~readout_start) | (|dropped_events)
+            error_flag <= (error_flag & ~readout_start) | ((|dropped_events) & cfg_push_error)
                           | (ignored_event & cfg_push_error);
     end
 
