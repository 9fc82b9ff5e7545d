source $::env(FLOW_HOME)/closing.tcl

# every corner in one session, whose parasitics the timing sessions of each mode read
read_corner_stage $::env(FLOW_CORNERS)

# The GDS's fill goes into the database as the shapes of one extra special net, grounded. The
# extractor takes special wires as grounded neighbours, so fill that floats in silicon is counted
# at its worst.
set shapes_file $::env(FILL_SHAPES)
if {$shapes_file ne ""} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block FILL]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  set source [open $shapes_file]
  while {[gets $source line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "$shapes_file: no layer $layer_name"
    }
    # DEF writes a special wire as a centre line and a width, which needs one even side
    if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
      incr x2 -1
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  close $source
  if {$count == 0} {
    error "$shapes_file holds no fill"
  }
  puts "fill: $count shapes on net FILL"
}

# the DEF copy, extracted as the hand-off extracts it
extract_corners $stage_dir
