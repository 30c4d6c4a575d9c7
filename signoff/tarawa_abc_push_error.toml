# tarawa_abc_push_error sign-off: release 2.1, the push error, a metal-only
# change on release 2.0's final layout. The locked limits and every section
# down to the scan entry repeat release 2.0's configuration
# (signoff/tarawa_abc.toml), since one configuration can't include another
# that names a design. The design is the patched copy that make
# push_error_src builds, the netlist its synthesis, and the layout the ECO's.
include = "signoff/tarawa_abc.limits.toml"
name = "tarawa_abc_push_error"
design = "eco/push_error/design.json"

# A layout copied elsewhere is judged with -D layout=FOLDER -D synth=FOLDER
# -D start=FOLDER
[vars]
layout = "build/flow/push_error_final"
synth = "build/push_error/synth"
start = "build/flow/final"

[files]
synth = "$synth/tarawa_abc.v"
def = "$layout/tarawa_abc.def"
gds = "$layout/tarawa_abc.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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

# The change against release 2.0's final layout. Only the netlist may
# change: the spare cells that it uses keep their places and their clock and
# scan connections, so no entry names them.
[frozen]
start = "$start/tarawa_abc.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# The change's estimate: one spare island rewired in metal, about a dozen nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# Deliberate faults of the new logic (eco/push_error/faults, each a test bug
# on the patched copy): the level's bench must fail on every one.
[[fault]]
name = "push_error_never_set"
build = "patch -d build/push_error/src -p1 --no-backup-if-mismatch -s -i ../../../eco/push_error/faults/push_error_never_set.patch"
fails = "bench"

[[fault]]
name = "push_error_from_bit_0"
build = "patch -d build/push_error/src -p1 --no-backup-if-mismatch -s -i ../../../eco/push_error/faults/push_error_from_bit_0.patch"
fails = "bench"

[[fault]]
name = "push_error_every_packet"
build = "patch -d build/push_error/src -p1 --no-backup-if-mismatch -s -i ../../../eco/push_error/faults/push_error_every_packet.patch"
fails = "bench"

[[fault]]
name = "push_error_reset_lost"
build = "patch -d build/push_error/src -p1 --no-backup-if-mismatch -s -i ../../../eco/push_error/faults/push_error_reset_lost.patch"
fails = "bench"

[[fault]]
name = "push_error_setting_ignored"
build = "patch -d build/push_error/src -p1 --no-backup-if-mismatch -s -i ../../../eco/push_error/faults/push_error_setting_ignored.patch"
fails = "bench"

[[fault]]
name = "push_error_gates_drops"
build = "patch -d build/push_error/src -p1 --no-backup-if-mismatch -s -i ../../../eco/push_error/faults/push_error_gates_drops.patch"
fails = "bench"

[[fault]]
name = "push_error_never_cleared"
build = "patch -d build/push_error/src -p1 --no-backup-if-mismatch -s -i ../../../eco/push_error/faults/push_error_never_cleared.patch"
fails = "bench"

[[fault]]
name = "push_error_cleared_at_request"
build = "patch -d build/push_error/src -p1 --no-backup-if-mismatch -s -i ../../../eco/push_error/faults/push_error_cleared_at_request.patch"
fails = "bench"
