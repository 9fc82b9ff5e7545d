include = ["signoff/bf_partition.limits.toml", "signoff/bf_partition.$variant.toml"]
design = "designs/bf_partition.json"

# power and drop of the functional workload (func) or of a scan shift (shift)
[vars]
variant = "func"

[files]
synth = "build/bf_partition/synth/synth.v"
def = "build/bf_partition/route/final.def"
gds = "build/bf_partition/gds/bf_partition.gds"

# Every corner is timed with the kit's own cell and memory libraries, which the flow and the
# hand-off views read, in place of the older copy of the flow platform that is the default.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/bf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bf_partition.capture.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's pin set keeps test_mode, but inside the partition scan_en alone opens the clock gates in test and the chains need no mode select"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, with scan flops swapped in after the floorplan"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib.slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
lib.typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib.slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
lib.typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# port budgets of the partition: every data port is registered next to its pin at both levels
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0
