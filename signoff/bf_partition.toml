include = "signoff/bf_partition.limits.toml"
design = "designs/bf_partition.json"

[files]
synth = "build/bf_partition/synth/synth.v"
def = "build/bf_partition/place/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/bf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bf_partition.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
