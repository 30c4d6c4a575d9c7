# tarawa_abc sign-off, flat chip
include = "signoff/tarawa_abc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tarawa_abc.v"
def = "build/flow/final/tarawa_abc.def"
gds = "build/flow/final/tarawa_abc.gds"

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
