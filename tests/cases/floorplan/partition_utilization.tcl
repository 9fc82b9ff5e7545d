source flow/bf_partition.tcl
set logic_utilization 0.50
