# Clock insertion delay and skew at ss, over the register and SRAM clock pins of each clock

source [file join [file dirname [info script]] check_session.tcl]

set insertion_limit 3.8
set skew_limit 0.7

# Parasitics
# A routed database is judged on extraction, a placed one on the placement estimate.
if {[llength [check_routed_nets]] > 0} {
  set parasitics "extracted, [check_read_extraction]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
puts "clock: [file tail $check_database], parasitics $parasitics"

# Sinks of one clock: register clock pins and SRAM clock pins that the clock reaches
proc clock_sinks {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach sram [get_cells -hierarchical -filter "ref_name == $::kit_sram"] {
    lappend pins {*}[get_pins -of_objects $sram -filter "direction == input"]
  }
  set sinks {}
  foreach pin [lsort -unique $pins] {
    if {[get_property $pin is_clock] && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Early and late arrival of the clock's rising edge at a pin
# report_arrival gives early:late for each source edge. A tree with inverters
# turns the edge, so both pin transitions are read.
proc clock_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    check_fail "no arrival of $clock at [get_full_name $pin]: $text"
  }
  set early {}
  set late {}
  foreach {first last} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $first] && [string is double -strict $last]} {
      lappend early $first
      lappend late $last
    }
  }
  if {![llength $late]} {
    check_fail "$clock does not reach [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Clock path of one sink, from the port to the sink, as a list of {cell pin late_arrival}
# Each step goes from a cell's clock input back to the driver of its net, and
# through the driver to its own clock input (A of a buffer or inverter, CLK of
# a clock gate).
proc clock_path {clock pin} {
  set path {}
  set current $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set cell [get_property [$current instance] ref_name]
    lappend path [list $cell [get_full_name $current] [lindex [clock_arrival $clock $current] 1]]
    set net [get_nets -of_objects $current]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      if {[llength [get_ports -quiet -of_objects $net]]} {
        return [lreverse $path]
      }
      check_fail "clock path of [get_full_name $pin] ends at [get_full_name $net]"
    }
    set driver_cell [$driver instance]
    set current [get_pins -quiet -of_objects $driver_cell -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"]
    if {[llength $current] != 1} {
      check_fail "no clock input on [get_full_name $driver_cell]"
    }
  }
  check_fail "clock path of [get_full_name $pin] is over 64 cells long"
}

# Figures by clock
set failed 0
set results {}
foreach clock {clk_sym clk_rpt} {
  set port [$check_block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check_fail "no port $clock"
  }
  set port_loads [llength [[$port getNet] getITerms]]
  if {$port_loads > 16} {
    puts "clock: $clock drives $port_loads pins straight from its port, so no tree is built, FAIL"
    lappend results "clock_insertion_$clock n/a ${insertion_limit}ns FAIL" "clock_skew_$clock n/a ${skew_limit}ns FAIL"
    set failed 1
    continue
  }

  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    check_fail "$clock has no register or SRAM clock pin"
  }
  set sram_count 0
  set latest -1e9
  set earliest 1e9
  set earliest_derated 1e9
  foreach pin $sinks {
    if {[get_property [$pin instance] ref_name] eq $::kit_sram} {
      incr sram_count
    }
    lassign [clock_arrival $clock $pin] early arrival
    set earliest_derated [expr {min($earliest_derated, $early)}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  set derated_skew [expr {$latest - $earliest_derated}]
  set insertion_verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
  set skew_verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$insertion_verdict eq "FAIL" || $skew_verdict eq "FAIL"} {
    set failed 1
  }

  puts [format "clock: %s, %d sinks (%d SRAM clock pins)" $clock [llength $sinks] $sram_count]
  puts [format "clock: %s insertion delay %.3f ns, limit %.1f ns, %s (%s)" \
    $clock $latest $insertion_limit $insertion_verdict $latest_pin]
  puts [format "clock: %s skew %.3f ns, limit %.1f ns, %s (earliest %.3f ns at %s)" \
    $clock $skew $skew_limit $skew_verdict $earliest $earliest_pin]
  puts [format "clock: %s skew with the early derate on the earliest sink %.3f ns, not judged" $clock $derated_skew]

  # Stages to the latest sink, not judged
  foreach step [clock_path $clock [get_pins $latest_pin]] {
    lassign $step cell name arrival
    puts [format "clock: %s to the latest sink, %.3f ns at %s (%s)" $clock $arrival $name $cell]
  }
  lappend results [format "clock_insertion_%s %.3fns %.1fns %s" $clock $latest $insertion_limit $insertion_verdict]
  lappend results [format "clock_skew_%s %.3fns %.1fns %s" $clock $skew $skew_limit $skew_verdict]
}
set file [open $check_out/clock.txt w]
puts $file [join $results "\n"]
close $file

if {$failed} {
  puts "clock: FAIL"
  exit 1
}
puts "clock: PASS"
