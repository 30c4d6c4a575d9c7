[tasks]
flags
weights
control_search
control_schedule

[options]
flags: mode prove
flags: depth 1
weights: mode prove
weights: depth 1
control_search: mode bmc
control_search: depth 61
control_search: skip 60
control_schedule: mode bmc
control_schedule: depth 4200
multiclock on
timeout 3600

[engines]
flags: smtbmc yices
weights: smtbmc yices
control_search: smtbmc yices
control_schedule: abc bmc3

# The weights task reads the taps, Booth digits and mu of the LMS updates
# with the hold at the enable from the designed ones, which the flags task
# proves to hold the same values.
[script]
flags: read_slang --top update_proof cells.v clock_gate.v record_sequencer.v record_sequencer_hold_at_enable.v canceller.v lms_update.v update_proof.sv
weights: read_slang -D WEIGHTS --top update_proof cells.v clock_gate.v record_sequencer.v record_sequencer_hold_at_enable.v canceller.v lms_update.v update_proof.sv
weights: connect -set lms0_at_enable.taps_c2 lms0.taps_c2
weights: connect -set lms0_at_enable.taps_c3 lms0.taps_c3
weights: connect -set lms0_at_enable.booth_negative lms0.booth_negative
weights: connect -set lms0_at_enable.booth_single lms0.booth_single
weights: connect -set lms0_at_enable.booth_double lms0.booth_double
weights: connect -set lms0_at_enable.tap_step_c4 lms0.tap_step_c4
weights: connect -set lms1_at_enable.taps_c2 lms1.taps_c2
weights: connect -set lms1_at_enable.taps_c3 lms1.taps_c3
weights: connect -set lms1_at_enable.booth_negative lms1.booth_negative
weights: connect -set lms1_at_enable.booth_single lms1.booth_single
weights: connect -set lms1_at_enable.booth_double lms1.booth_double
weights: connect -set lms1_at_enable.tap_step_c4 lms1.tap_step_c4
control_search: read_slang -D CONTROL -D WEIGHTS --top update_proof cells.v clock_gate.v record_sequencer.v record_sequencer_hold_at_enable.v canceller.v lms_update.v update_proof.sv
control_schedule: read_slang -D CONTROL -D WEIGHTS --top update_proof cells.v clock_gate.v record_sequencer.v record_sequencer_hold_at_enable.v canceller.v lms_update.v update_proof.sv
control_schedule: read_verilog -sv -formal update_schedule.sv
flags: prep -top update_proof
weights: prep -top update_proof
control_search: prep -top update_proof
control_schedule: prep -top update_schedule

[files]
$FORMAL_ROOT/formal/cells.v
$HOLD_RTL/clock_gate.v
record_sequencer.v $HOLD_RUN/sequencer.v
record_sequencer_hold_at_enable.v $HOLD_RUN/sequencer_hold_at_enable.v
$HOLD_RTL/canceller.v
$HOLD_RTL/lms_update.v
$FORMAL_ROOT/eco/hold/formal/update_proof.sv
$FORMAL_ROOT/eco/hold/formal/update_schedule.sv
