# tarawa_abc_1p sign-off: the flat chip with four single-port bin macros, core_clk at 125 MHz
include = "signoff/tarawa_abc_1p.limits.toml"
design = "design.json"

# A layout copied elsewhere is judged with -D layout=FOLDER -D synth=FOLDER
[vars]
layout = "build/flow/final"
synth = "build/synth"

[files]
synth = "$synth/tarawa_abc.v"
def = "$layout/tarawa_abc.def"
gds = "$layout/tarawa_abc.gds"

# The kit's extra DRC rules at a release too, which would otherwise leave
# them out over 10,000 cells
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# pad cells at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The board's driver at every input pad, as the constraints model it
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# The pad ring's cells and bond pads come from the kit's I/O library, which
# the default view list leaves out. Their behaviour and timing come from the
# kit's pad model and the corners' extra Liberty.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The output pads drive the interface document's 10 pF board load, beyond the
# pad's own Liberty limits (0.7 to 2.6 pF, 1.2 ns), while its delay tables
# reach 10 to 30 pF. The outside pins are held to those tables' range instead.
[[timing.macro_pin]]
name = ["pad_rd_data_*/pad", "pad_rd_valid/pad", "pad_rd_clk/pad", "pad_host_ready/pad", "pad_host_error/pad"]
reason = "10 pF board load at every output, inside the pad's delay tables but over its Liberty limits"

# Lockup latches of the scan stitch, where chain 3 passes between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock trees on scan chain 3, transparent while the clock is low; they hold the shift data for half a cycle"

# Clock domain crossings (specification, Clocks, modes and resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_adc_reset.stage1", "u_core.u_adc_reset.stage2", "u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2", "u_core.u_host_reset.stage1", "u_core.u_host_reset.stage2"]
modes = ["func"]
reason = "rst_n is an outside pin; it asserts asynchronously and is released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_fifo.read_gray", "u_core.u_capture.u_fifo.write_gray", "u_core.u_host.u_command_fifo.read_gray", "u_core.u_host.u_command_fifo.write_gray", "u_core.u_host.u_readout_fifo.read_gray", "u_core.u_host.u_readout_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.error_level", "u_core.u_host.ready_level", "u_core.u_core_reset.stage2"]
reason = "levels that change at most once per several destination cycles: the core's ready and error states, and the release of the core reset that the adc and host sides wait for"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_fifo.g_entry[*].data", "u_core.u_host.u_command_fifo.g_entry[*].data", "u_core.u_host.u_readout_fifo.g_entry[*].data"]
reason = "FIFO entries, read only after the synchronized write pointer shows them written"

# Scan is stitched after placement: the scan flip-flops' data and enable pins
# and the chain ends on rd_data[3:0] are compared in functional use, with the
# test inputs low. The scan shift simulation tests the chains themselves.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow; functional use holds scan_en and test_mode low"

# Deliberate faults of the tap hold and the push error (tests/faults). The
# bench must fail on each. The hold at the LMS update's enable (design review,
# E1) is not among them, because no pin can show it (tests/faults/unseen.txt).
[[fault]]
name = "hold_check_ignored"
patch = "tests/faults/hold_check_ignored.patch"
fails = "bench"

[[fault]]
name = "hold_ignored"
patch = "tests/faults/hold_ignored.patch"
fails = "bench"

[[fault]]
name = "hold_length"
patch = "tests/faults/hold_length.patch"
fails = "bench"

[[fault]]
name = "hold_live"
patch = "tests/faults/hold_live.patch"
fails = "bench"

[[fault]]
name = "hold_never_set"
patch = "tests/faults/hold_never_set.patch"
fails = "bench"

[[fault]]
name = "hold_reserved"
patch = "tests/faults/hold_reserved.patch"
fails = "bench"

[[fault]]
name = "hold_reset_lost"
patch = "tests/faults/hold_reset_lost.patch"
fails = "bench"

[[fault]]
name = "hold_reset_one"
patch = "tests/faults/hold_reset_one.patch"
fails = "bench"

[[fault]]
name = "hold_same_cycle"
patch = "tests/faults/hold_same_cycle.patch"
fails = "bench"

[[fault]]
name = "hold_stops_baseline"
patch = "tests/faults/hold_stops_baseline.patch"
fails = "bench"

[[fault]]
name = "push_error_never_set"
patch = "tests/faults/push_error_never_set.patch"
fails = "bench"

[[fault]]
name = "push_error_from_bit_0"
patch = "tests/faults/push_error_from_bit_0.patch"
fails = "bench"

[[fault]]
name = "push_error_every_packet"
patch = "tests/faults/push_error_every_packet.patch"
fails = "bench"

[[fault]]
name = "push_error_reset_lost"
patch = "tests/faults/push_error_reset_lost.patch"
fails = "bench"

[[fault]]
name = "push_error_setting_ignored"
patch = "tests/faults/push_error_setting_ignored.patch"
fails = "bench"

[[fault]]
name = "push_error_gates_drops"
patch = "tests/faults/push_error_gates_drops.patch"
fails = "bench"

[[fault]]
name = "push_error_never_cleared"
patch = "tests/faults/push_error_never_cleared.patch"
fails = "bench"

[[fault]]
name = "push_error_cleared_at_request"
patch = "tests/faults/push_error_cleared_at_request.patch"
fails = "bench"
