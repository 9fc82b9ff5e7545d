include = ["signoff/malatyar_bf.limits.toml", "signoff/malatyar_bf.$variant.toml"]
design = "designs/malatyar_bf.json"

# power and drop of the functional workload (func) or of a scan shift (shift); the shift variant
# takes each partition's power from the partition's own shift run
[vars]
variant = "func"
partition_shift_run = "build/signoff/bf_partition-shift"

[files]
synth = "build/malatyar_bf/synth/synth.v"
def = "build/malatyar_bf/route/final.def"
gds = "build/malatyar_bf/gds/malatyar_bf.gds"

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
sdc = ["constraints/malatyar_bf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malatyar_bf.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/malatyar_bf.capture.sdc"]

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "AXI4-Lite signals that the register map does not use: word-aligned addresses, protection, and the top four data bits that no register holds"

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

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes both resets only while test_clk is stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the core and test reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["axi_aresetn"]
reason = "asynchronous AXI reset, taken through the two flip-flops of the AXI reset synchronizer on axi_clk"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "outside pin, taken through the two-stage start synchronizer of the BIST controller"

# The chip's feed points: five taps a rail on the north and south edges, on the nearest stripe
# of that rail. Written by flow/power_sources.tcl from the routed top (make power-sources);
# make check-power-sources compares them with the routed top.
[power]
sources.VDD = [["TopMetal1", 330.960, 18.860], ["TopMetal1", 330.960, 2159.140], ["TopMetal1", 1030.960, 18.860], ["TopMetal1", 1030.960, 2159.140], ["TopMetal1", 1730.960, 18.860], ["TopMetal1", 1730.960, 2159.140], ["TopMetal1", 2430.960, 18.860], ["TopMetal1", 2430.960, 2159.140], ["TopMetal1", 3130.960, 18.860], ["TopMetal1", 3130.960, 2159.140]]
sources.VSS = [["TopMetal1", 380.960, 6.860], ["TopMetal1", 380.960, 2147.140], ["TopMetal1", 1080.960, 6.860], ["TopMetal1", 1080.960, 2147.140], ["TopMetal1", 1780.960, 6.860], ["TopMetal1", 1780.960, 2147.140], ["TopMetal1", 2480.960, 6.860], ["TopMetal1", 2480.960, 2147.140], ["TopMetal1", 3180.960, 6.860], ["TopMetal1", 3180.960, 2147.140]]
