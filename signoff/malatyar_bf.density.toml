name = "malatyar_bf-density"

# The partition comes as its filled GDS, whose drc and lvs passed in its functional run.
[[macro]]
name = "bf_partition"
lef = "build/bf_partition/views/bf_partition.lef"
gds = "build/bf_partition/gds/bf_partition.gds"
lib = { slow = "build/handoff/bf_partition/bf_partition_slow.lib", typical = "build/handoff/bf_partition/bf_partition_typ.lib", fast = "build/handoff/bf_partition/bf_partition_fast.lib" }
report = "build/signoff/bf_partition/report.json"

# the functional workload, with the kit's density rules on the filled GDS
[power]
mode = "func"
workload = "test=workload"

[decks]
density = true
