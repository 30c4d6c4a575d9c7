# tarawa_abc sign-off, flat chip
include = "signoff/tarawa_abc.limits.toml"
design = "design.json"

# A layout copied elsewhere is judged with -D layout=FOLDER -D synth=FOLDER
[vars]
layout = "build/flow/final"
synth = "build/synth"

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
