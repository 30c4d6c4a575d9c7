deliberate test bug: the hold is not latched at the record start: the update flag follows the setting as it is now.
Applied on top of the patched release 1.1 copy; the testbench must fail on it.

--- a/rtl/record_sequencer.v
+++ b/rtl/record_sequencer.v
@@ -264,7 +264,7 @@
             mode_t <= record_mode;
             // A blank record adapts the taps unless it started with the taps
             // held; each word carries its own record's decision.
-            update_at <= {update_at[4:1], in_record & record_blank & ~record_hold};
+            update_at <= {update_at[4:1], in_record & record_blank & ~cfg_hold_taps};
             averaged_at <= {averaged_at[4:1], averaged};
             first_at <= {first_at[4:1], first};
             quiet_at <= {quiet_at[3:1], in_quiet};
