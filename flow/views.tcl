source $::env(FLOW_HOME)/closing.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set corner $::env(FLOW_CORNER)
read_corner_stage [list $corner]

# Driving cells are left out: the model would count the clock port's driver into every arc,
# and the top drives the ports itself.
set filtered $stage_dir/$design.$::env(FLOW_VIEW)_$corner.sdc
set source [open $::env(FLOW_SDC)]
set target [open $filtered w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

if {$::env(FLOW_VIEW) eq "lef"} {
  # Metal1 to Metal5 are closed over the whole block; TopMetal1 holds only the supply pins, which
  # the top's stripes overlap, so its blanket obstruction is taken out of the abstract.
  set abstract $stage_dir/$design.abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set source [open $abstract]
  set text [read $source]
  close $source
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  regsub {\n\s*LAYER TopMetal1 ;\n\s*RECT[^;]*;} $obstructions "" obstructions
  set text [string range $text 0 [expr {$start - 1}]]$obstructions
  set target [open $stage_dir/$design.lef w]
  puts -nonewline $target $text
  close $target
} else {
  extract_corners $stage_dir
  write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib
  file delete $stage_dir/$corner.spef
}
