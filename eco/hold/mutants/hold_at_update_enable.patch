deliberate test bug: the hold applied at the LMS update's enable, from the record in progress when the update is written (E1 variant).
Applied on top of the patched release 1.1 copy; the testbench must fail on it.

--- a/rtl/record_sequencer.v
+++ b/rtl/record_sequencer.v
@@ -264,7 +264,7 @@
             mode_t <= record_mode;
             // A blank record adapts the taps unless it started with the taps
             // held; each word carries its own record's decision.
-            update_at <= {update_at[4:1], in_record & record_blank & ~record_hold};
+            update_at <= {update_at[4:1], in_record & record_blank};
             averaged_at <= {averaged_at[4:1], averaged};
             first_at <= {first_at[4:1], first};
             quiet_at <= {quiet_at[3:1], in_quiet};
@@ -285,7 +285,7 @@
     assign template_valid = valid_t;
     assign quiet = quiet_at[4];
     assign baseline_step = kb_c2;
-    assign update = update_at[5];
+    assign update = update_at[5] & ~record_hold;
     assign tap_step = mu_c3;
     assign average_read = averaged_at[2] & ~first_at[2];
     assign read_word = word_c1;
