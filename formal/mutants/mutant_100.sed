# lms_update.v:69, step stuck at 1 as the load condition of tap_step_c4 alone
s/^module lms_update #(/module lms_update_mutant #(/
/tap_step_c4 <= 4'd0;/{n;s/end else if (step) begin/end else begin if (step) begin/}
s/^\( *\)tap_step_c4 <= tap_step;/\1end tap_step_c4 <= tap_step;/
