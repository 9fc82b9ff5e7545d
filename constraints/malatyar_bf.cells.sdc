# clock structure lookups; a missing or doubled cell stops the read
proc clock_cell {pattern} {
  set cells [get_cells -quiet -hierarchical $pattern]
  if {[llength $cells] != 1} {
    error "clock structure: $pattern matches [llength $cells] cells, not one"
  }
  return $cells
}

proc clock_pin {pattern pin} {
  set cell [clock_cell $pattern]
  set pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin"]
  if {[llength $pins] != 1} {
    error "clock structure: [get_full_name $cell] has no pin $pin"
  }
  return $pins
}
