# options that laypnr takes beyond OpenROAD's, sourced by flow/common.tcl

# drop row pieces in gaps lower than this as well as narrower
proc cut_rows_extra {min_height} {
  list -row_min_height $min_height
}

# buffer the nets of ports under case analysis too (RSZ-9702 else), so that scan_en gets a tree
proc repair_design_extra {} {
  list -case_ports
}

# bound the skew that the tree builder may spend on data paths
proc clock_tree_extra {max_skew} {
  list -max_skew $max_skew
}
