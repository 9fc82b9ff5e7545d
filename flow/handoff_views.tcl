source $::env(FLOW_HOME)/closing.tcl

set view $::env(FLOW_VIEW)
if {$view eq "constraints"} {
  set corners $::env(FLOW_CORNERS)
} else {
  set corners [list $::env(FLOW_CORNER)]
}
set corner [lindex $corners 0]
read_corner_stage $corners
set ::clock_tree_built 1

if {$view eq "abstract"} {
  # Metal1 to Metal5 are closed over the whole block, and TopMetal1 everywhere but on the pins,
  # so that the chip's TopMetal2 can pass above and drop its vias onto the supply pins only.
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.abstract.lef
  set source [open $stage_dir/$design.abstract.lef]
  set lines [split [read $source] "\n"]
  close $source

  # TopMetal1 shapes of every pin
  set pin_boxes {}
  set pin ""
  set layer ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {$pin ne "" && [string trimright $line] eq "  END $pin"} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && $layer eq "TopMetal1"} {
      if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        lappend pin_boxes [list $x1 $y1 $x2 $y2]
      } elseif {[regexp {^\s+POLYGON} $line]} {
        error "pin $pin has a TopMetal1 polygon, which the obstruction can't leave out"
      }
    }
  }
  if {[llength $pin_boxes] == 0} {
    error "no pin of $design lies on TopMetal1"
  }

  # the outline less the pins, column by column between the pins' edges
  set die [[ord::get_db_block] getDieArea]
  set width [dbu [$die dx]]
  set height [dbu [$die dy]]
  set edges [list 0 $width]
  foreach box $pin_boxes {
    lassign $box x1 y1 x2 y2
    lappend edges [expr {max(0.0, min($width, $x1))}] [expr {max(0.0, min($width, $x2))}]
  }
  set edges [lsort -real -unique $edges]
  set columns {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    if {$right - $left < 1e-6} continue
    set spans {}
    foreach box $pin_boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left + 1e-6 && $x2 >= $right - 1e-6} {
        lappend spans [list $y1 $y2]
      }
    }
    set free {}
    set y 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend free [list $y $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $height} {
      lappend free [list $y $height]
    }
    set last [lindex $columns end]
    if {[llength $columns] > 0 && [lindex $last 2] eq $free && abs([lindex $last 1] - $left) < 1e-6} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $free]
    }
  }
  set obstruction [list "    LAYER TopMetal1 ;"]
  foreach column $columns {
    lassign $column left right free
    foreach span $free {
      lassign $span y1 y2
      lappend obstruction [format "      RECT  %.3f %.3f %.3f %.3f ;" $left $y1 $right $y2]
    }
  }

  # the blanket TopMetal1 obstruction of the abstract gives way to those rectangles
  set text {}
  set in_obstruction 0
  set replaced 0
  set skip 0
  foreach line $lines {
    if {[regexp {^  OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^  END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
      set skip [expr {$name eq "TopMetal1"}]
      if {$skip} {
        lappend text {*}$obstruction
        incr replaced
        continue
      }
    }
    if {$skip && [regexp {^\s+RECT} $line]} continue
    lappend text $line
  }
  if {$replaced != 1} {
    error "the abstract has $replaced TopMetal1 obstructions, not one"
  }
  set target [open $stage_dir/$design.lef w]
  puts -nonewline $target [join $text "\n"]
  close $target
  puts "TopMetal1: [llength $pin_boxes] pin shapes, [expr {[llength $obstruction] - 1}] obstruction rectangles"

  # netlists: without the cells that have no signal pin, and with supplies and every cell for LVS
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]
      if {[llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $stage_dir/$design.v

  # the spares by name and place, for a later change in metal alone
  source $::env(FLOW_HOME)/spares.tcl
  report_spares $stage_dir/$design.spares.txt

  # The top's layout has no supply pins, since the taps feed its bars. The netlist for LVS gets
  # them as ports, as the abstract does, which is written first for that reason.
  set block [ord::get_db_block]
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no supply net $name"
    }
    if {[llength [$net getBTerms]] == 0} {
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType INOUT
      $bterm setSigType $type
    }
  }
  write_verilog -include_pwr_gnd $stage_dir/$design.supply.v
} elseif {$view eq "liberty"} {
  # Driving cells are left out: the model would count the clock port's driver into every arc,
  # and the chip drives the ports itself.
  set filtered $stage_dir/$design.liberty_$corner.sdc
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
  set_propagated_clock [all_clocks]

  # the corner's parasitics as sign-off extracts them
  read_spef $::env(FLOW_SPEF)
  report_parasitic_annotation -report_unannotated
  write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib
} elseif {$view eq "constraints"} {
  # The mode's constraints as the timer holds them on the routed layout, so that the file needs
  # none of the project's scripts. Each port budget counts from the register whose clock arrival
  # lies nearest the mean at all corners together.
  foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF_DIR)/${design}_$corner.spef
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set written $stage_dir/$design.$::env(FLOW_MODE).written.sdc
  write_sdc $written

  # The driving cells are written with the first corner's library, which a session at another
  # corner lacks, so they name the cell alone, as the project's constraints do.
  set source [open $written]
  set text [read $source]
  close $source
  set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
  if {$count == 0 && [regexp -line {^set_driving_cell} $text]} {
    error "no driving cell of $written names its library"
  }
  set target [open $stage_dir/$design.$::env(FLOW_MODE).sdc w]
  puts -nonewline $target $text
  close $target
  file delete $written
} else {
  error "unknown view $view"
}
