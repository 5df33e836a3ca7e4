# Synthesis of an ECO's patched copy, run by gatesyn from eco/pls_turn/pls_turn.mk: the frozen design's
# script with its operators built as in an earlier run (synthesize -like), and the choices of this run
# reported for a later one. Without SYNTH_LIKE it runs the frozen script as it is and only reports.

rename synthesize synthesize_as_written
proc synthesize {args} {
  if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend args -like $::env(SYNTH_LIKE)
  }
  synthesize_as_written {*}$args
  report_choices > $::env(SYNTH_OUT)/choices.txt
}

source [file join [file dirname [info script]] synth.tcl]
