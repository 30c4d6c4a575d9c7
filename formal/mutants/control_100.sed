# lms_update.v:69, step stuck at 0 as the load condition of tap_step_c4 alone
s/^module lms_update #(/module lms_update_mutant #(/
s/^\( *\)tap_step_c4 <= tap_step;/\1tap_step_c4 <= tap_step_c4;/
