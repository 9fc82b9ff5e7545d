# the flow's synthesis, also writing the inner stages that guide the proof. They leave the netlist as it is.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::env(SYNTH_STAGES) {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
