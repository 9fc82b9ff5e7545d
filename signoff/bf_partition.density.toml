name = "bf_partition-density"

# the functional workload, with the kit's density rules on the filled GDS
[power]
mode = "func"
workload = "test=workload"

[decks]
density = true
