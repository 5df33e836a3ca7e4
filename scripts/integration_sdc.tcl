# Integration constraints of one mode: the block's SDC with its clock arrivals as numbers (MODE SDC SETUP HOLD OUT)

lassign $argv mode sdc_path setup_path hold_path out_path

# Arrivals
# Each line of an arrivals file: clock, corner, then names and values.
proc read_arrivals {path} {
  set file [open $path]
  set found {}
  foreach line [split [read $file] "\n"] {
    if {[llength $line] > 2} {
      dict set found [lindex $line 0] [dict create corner [lindex $line 1] {*}[lrange $line 2 end]]
    }
  }
  close $file
  return $found
}
set setup [read_arrivals $setup_path]
set hold [read_arrivals $hold_path]

set file [open $sdc_path]
set sdc_lines [split [read $file] "\n"]
close $file
set sdc_file [file normalize $sdc_path]

set output {}
set emitted {}

# Comment block right above a line of the SDC, once
proc comment_above {line} {
  if {[dict exists $::emitted $line]} {
    return
  }
  dict set ::emitted $line 1
  set block {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set text [string trim [lindex $::sdc_lines $at]]
    if {![string match "#*" $text]} {
      break
    }
    set block [linsert $block 0 $text]
  }
  if {[llength $block]} {
    lappend ::output "" {*}$block
  }
}

# Objects stay as the commands that find them; \x01 marks such a word. A list
# of plain names is written in one pair of braces.
proc object {command args} {
  set words [list $command]
  foreach arg $args {
    if {[llength $arg] > 1 && [regexp {^[][A-Za-z0-9_*. ]+$} [join $arg " "]]} {
      lappend words "{[join $arg " "]}"
    } else {
      lappend words [list $arg]
    }
  }
  return "\x01\[[join $words " "]\]"
}

proc word {value} {
  if {[string index $value 0] eq "\x01"} {
    return [string range $value 1 end]
  }
  return [list $value]
}

proc emit {lines command args} {
  foreach line $lines {
    comment_above $line
  }
  lappend ::output [join [concat [list $command] [lmap value $args {word $value}]] " "]
}

# Port delay with the arrival of its clock resolved
# An input's delay counts from the reference register's launch, late for -max
# and early for -min. An output's counts back from its capture, early for -max
# and late for -min. So the number is the budget plus or less that arrival.
proc port_delay {lines command args} {
  set clock ""
  set side ""
  set values {}
  set words {}
  for {set at 0} {$at < [llength $args]} {incr at} {
    set value [lindex $args $at]
    switch -- $value {
      -mean_arrival {
        incr at
        set clock [lindex $args $at]
      }
      -clock {
        incr at
        lappend words -clock [lindex $args $at]
      }
      -max - -min {
        set side $value
        lappend words $value
      }
      default {
        lappend values $value
      }
    }
  }
  lassign $values delay ports
  if {[llength $values] != 2 || ![string is double -strict $delay]} {
    error "integration_sdc: cannot read $command $args"
  }
  if {$clock ne ""} {
    if {$side eq ""} {
      error "integration_sdc: $command with a mean arrival needs -max or -min: $args"
    }
    set arrivals [expr {$side eq "-max" ? $::setup : $::hold}]
    set edge [expr {($command eq "set_input_delay") == ($side eq "-max") ? "late" : "early"}]
    set arrival [dict get $arrivals $clock $edge]
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set delay [format %.3f $delay]
  }
  emit $lines $command {*}$words $delay $ports
}

# The SDC runs in an interpreter of its own, where the constraint commands
# write themselves out.
set child [interp create]
$child eval [list set ::SIGNOFF_MODE $mode]
$child eval [list set ::sdc_file $sdc_file]
$child eval {
  rename source real_source
  proc frame_lines {} {
    set lines {}
    for {set level 1} {$level < [info frame]} {incr level} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict exists $frame file]
          && [file normalize [dict get $frame file]] eq $::sdc_file} {
        lappend lines [dict get $frame line]
      }
    }
    return $lines
  }
  proc unknown {command args} {
    error "integration_sdc: no rule for the command '$command' of the SDC"
  }
}
foreach command {get_ports get_pins get_clocks get_lib_cells get_cells get_nets all_clocks all_inputs all_outputs
                 all_registers current_design} {
  $child alias $command object $command
}
foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load set_max_delay
                 set_min_delay set_false_path set_multicycle_path set_max_transition set_timing_derate
                 set_clock_groups set_max_fanout set_max_capacitance set_input_transition} {
  $child alias emit_$command emit
  $child eval [list proc $command args "emit_$command \[frame_lines\] $command {*}\$args"]
}
foreach command {set_input_delay set_output_delay} {
  $child alias delay_$command port_delay
  $child eval [list proc $command args "delay_$command \[frame_lines\] $command {*}\$args"]
}

# The propagated clock follows each clock, since the arrivals above are those
# of the block's own tree.
$child alias emit_propagated emit
$child eval {
  rename create_clock create_clock_line
  proc create_clock args {
    set at [lsearch -exact $args -name]
    if {$at < 0} {
      error "integration_sdc: create_clock without -name: $args"
    }
    create_clock_line {*}$args
    emit_propagated [frame_lines] set_propagated_clock [get_clocks [lindex $args $at+1]]
  }
}

# The sign-off's arrival procedures give way to the numbers, and only the comment above them stays.
proc arrival_source {lines path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "integration_sdc: the SDC sources $path"
  }
  foreach line $lines {
    comment_above $line
  }
}
$child alias arrival_source arrival_source
$child eval {
  proc source {path} {
    arrival_source [frame_lines] $path
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -mean_arrival $clock]
  }
}

$child eval [list real_source $sdc_file]
interp delete $child

# Header with the arrivals that were put in
set rows {}
foreach {arrivals side} [list $setup -max $hold -min] {
  dict for {clock values} $arrivals {
    lappend rows [format "#   %-8s %-3s %-5s %-52s %7.3f %7.3f" $clock [dict get $values corner] $side \
      [dict get $values reference] [dict get $values early] [dict get $values late]]
  }
}
set header [list \
  "# fsync integration constraints, mode $mode" \
  "#" \
  "# Written from constraints/fsync.sdc by scripts/integration_sdc.tcl. The block's port budgets count from the" \
  "# mean clock arrival at its registers, which constraints/fsync.sdc measures with the sign-off's at_mean_arrival" \
  "# procedure. Here the arrivals of the routed block are numbers, added to each input delay and taken off each" \
  "# output delay. The -max delays hold the setup corner's arrivals and the -min delays the hold corner's, at" \
  "# the register nearest the mean (early and late arrival in ns):" \
  "#" \
  {*}$rows]

set file [open $out_path w]
puts $file [join [concat $header $output] "\n"]
close $file
