source flow/bf_partition.tcl
set spare_reach 100.0
