source $::env(FLOW_HOME)/common.tcl

set corner $::env(FLOW_CORNER)
read_stage $corner

# driving cells name the slow library, which this session may not hold
set filtered $stage_dir/$design.$corner.sdc
set source [open $::env(FLOW_SDC)]
set target [open $filtered w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $filtered

set_kit_wire_rc
estimate_parasitics -placement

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
  write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib
}
