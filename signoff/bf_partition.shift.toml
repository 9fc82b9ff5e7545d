name = "bf_partition-shift"

# u_part0 on shift_ph0, with random bits through the chains of all four partition netlists;
# the window starts once every chain is full
[power]
mode = "shift"
workload = "+test=shift +shift_chains=partitions"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
