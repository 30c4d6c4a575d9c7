[tasks]
proof
cover
next_value
late_value

[options]
proof: mode prove
proof: depth 1
cover: mode cover
cover: depth 60
next_value: mode prove
next_value: depth 40
late_value: mode prove
late_value: depth 40
multiclock on
timeout 3600

[engines]
smtbmc yices

[script]
proof: read_slang --top setting_proof cells.v readout_cells.v clock_gate.v sync_bit.v gray_fifo.v host_link.v record_sequencer.v setting_proof.sv
cover: read_slang --top setting_proof cells.v readout_cells.v clock_gate.v sync_bit.v gray_fifo.v host_link.v record_sequencer.v setting_proof.sv
next_value: read_slang -D NEXT_VALUE --top setting_proof cells.v readout_cells.v clock_gate.v sync_bit.v gray_fifo.v host_link.v record_sequencer.v setting_proof.sv
late_value: read_slang -D LATE_VALUE --top setting_proof cells.v readout_cells.v clock_gate.v sync_bit.v gray_fifo.v host_link.v record_sequencer.v setting_proof.sv
prep -top setting_proof

[files]
$FORMAL_ROOT/formal/cells.v
$FORMAL_ROOT/eco/hold/formal/readout_cells.v
$HOLD_RTL/clock_gate.v
$HOLD_RTL/sync_bit.v
$HOLD_RTL/gray_fifo.v
$HOLD_RTL/host_link.v
record_sequencer.v $HOLD_RUN/sequencer.v
$FORMAL_ROOT/eco/hold/formal/setting_proof.sv
