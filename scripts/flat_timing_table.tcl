set output [lindex $argv 0]
set sessions [lrange $argv 1 end]

proc table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format %-${width}s $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  join $lines \n
}

proc read_file {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  return $text
}

proc ns {value} {
  format %.3f $value
}

set summaries {}
foreach session $sessions {
  set summary [read_file $session/summary.txt]
  dict set summary time [lindex [split [read_file $session/flat.time] ,] 0]
  lappend summaries $summary
}
set first [lindex $summaries 0]

switch [dict get $first parasitics] {
  none {
    set parasitics "Wires are ideal: no parasitics were read."
  }
  estimate {
    set parasitics "The parasitics are the placement's wire estimate of each level, not an extraction."
  }
  default {
    set parasitics "The parasitics are extracted from each level's DEF by sign-off's rules at each corner, as the hand-off's are, and the partition's are read once for each instance."
  }
}
if {[dict get $first clocks] eq "propagated"} {
  set clocks "Clocks are propagated, so each partition's registers see the clock through the top's clock\
    multiplexer."
} else {
  set clocks "Clocks are ideal, since the clock trees are not built yet."
}

set lines [list "Flat timing" "===========" ""]
lappend lines "Static timing of \`\`$::env(FLAT_TOP)\`\` with every \`\`$::env(FLAT_PARTITION)\`\` instance read as its\
  netlist, one OpenSTA session for each mode and corner, from \`\`$::env(FLAT_COMMAND)\`\` on $::env(FLAT_DATE).\
  $parasitics $clocks Times are in ns." ""

set rows {}
foreach {level layout hash} $::env(FLAT_LAYOUTS) {
  lappend rows [list $level "``$layout``" [string range $hash 0 11]]
}
lappend lines "Layouts" "-------" "" [table {Level Layout "SHA-256, first 12"} $rows] ""

set rows {}
foreach summary $summaries {
  set row [list [dict get $summary mode] [dict get $summary corner]]
  foreach check {setup hold} {
    lappend row [ns [dict get $summary $check wns]] [ns [dict get $summary $check tns]]
  }
  lappend row [dict get $summary time]
  lappend rows $row
}
lappend lines "Summary" "-------" "" \
  [table {Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Run time"} $rows] ""

foreach summary $summaries {
  set title "Mode [dict get $summary mode], [dict get $summary corner] corner"
  lappend lines $title [string repeat - [string length $title]] ""
  set rows {}
  foreach check {setup hold} {
    lappend rows [list $check "``[dict get $summary $check start]``" "``[dict get $summary $check end]``" \
      [ns [dict get $summary $check slack]]]
  }
  lappend lines [table {Check "Worst path from" To Slack} $rows] ""
  if {[llength [dict get $summary findings]] == 0} {
    lappend lines "The constraint check (check_setup) finds nothing." ""
  } else {
    lappend lines "The constraint check (check_setup) reports the following." ""
    foreach finding [dict get $summary findings] {
      lappend lines "* $finding"
    }
    lappend lines ""
  }
  if {[dict size [dict get $summary arrivals]] > 0} {
    set rows {}
    dict for {group span} [dict get $summary arrivals] {
      lappend rows [list "``$group``" [ns [lindex $span 0]] [ns [lindex $span 1]]]
    }
    lappend lines "Clock arrival at the registers:" "" [table {Registers Earliest Latest} $rows] ""
  }
  if {[dict size [dict get $summary references]] > 0} {
    set rows {}
    dict for {clock reference} [dict get $summary references] {
      lassign $reference pin at mean count
      lappend rows [list $clock "``$pin``" [ns $at] [ns $mean] $count [format %.1f [expr {1000 * ($at - $mean)}]]]
    }
    lappend lines "Port budgets count from the registers that the hand-off's constraints name, against the mean over\
      the top's own registers of each clock:" "" \
      [table {Clock "Named register" Arrival "Top's mean" Registers "Difference (ps)"} $rows] ""
  }
}

set channel [open $output w]
puts -nonewline $channel [join $lines \n]
close $channel
