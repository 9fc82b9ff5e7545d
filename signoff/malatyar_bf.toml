include = "signoff/malatyar_bf.limits.toml"
design = "designs/malatyar_bf.json"

[files]
synth = "build/malatyar_bf/synth/synth.v"
def = "build/malatyar_bf/place/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/malatyar_bf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malatyar_bf.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/malatyar_bf.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "bf_partition"
lef = "build/bf_partition/views/bf_partition.lef"
lib = { slow = "build/bf_partition/views/bf_partition_slow.lib", typical = "build/bf_partition/views/bf_partition_typ.lib", fast = "build/bf_partition/views/bf_partition_fast.lib" }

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
