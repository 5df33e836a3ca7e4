# Per-layer wire estimate against extraction on a routed database: net capacitance and the worst setup paths

source [file join [file dirname [info script]] check_session.tcl]

set long_net_um 100.0
set path_count 200
file delete -force {*}[lmap name {nets.tsv paths.tsv route_lengths.csv estimate.txt} {file join $check_out $name}]

set routed [check_routed_nets]
if {![llength $routed]} {
  puts "estimate: [file tail $check_database] has no routed nets, FAIL"
  set file [open $check_out/estimate.txt w]
  puts $file "estimate_total_cap n/a 8% FAIL\nestimate_net_cap n/a 90% FAIL\nestimate_path_delay n/a 5% FAIL"
  close $file
  exit 1
}

# Launch of a path: clock arrival at the register or SRAM that starts it, else the start's own arrival
proc path_launch {path_end} {
  set start [$path_end startpoint]
  if {![get_property $start is_port]} {
    foreach pin [get_pins -of_objects [$start instance]] {
      if {[get_property $pin is_clock] && [llength [get_property $pin clocks]] > 0} {
        return [get_property $pin arrival_max_rise]
      }
    }
  }
  return [get_property [lindex [get_property $path_end points] 0] arrival]
}

proc path_figures {path_end} {
  set arrival [expr {[$path_end data_arrival_time] * 1e9}]
  return [list [expr {$arrival - [path_launch $path_end]}] [get_property $path_end slack]]
}

# Estimate from global routes and the set-up's layer values, with the flow's routing settings where given
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
}
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}
global_route
estimate_parasitics -global_routing

# Route lengths by layer, global and detailed, of every routed net
set lengths $check_out/route_lengths.csv
report_wire_length -net [lmap net $routed {$net getName}] -global_route -detailed_route -verbose -file $lengths

# Long nets, by detailed route length
set long_nets {}
set file [open $lengths]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "drt:"} {
    continue
  }
  lassign $fields tool name length
  if {![string is double -strict $length]} {
    check_fail "unread line of $lengths: $line"
  }
  if {$length > $long_net_um} {
    set db_net [$check_block findNet $name]
    if {$db_net eq "NULL"} {
      check_fail "net $name of $lengths not found"
    }
    lappend long_nets [list $db_net [sta::db_net_to_sta $db_net] $length]
  }
}
close $file
if {![llength $long_nets]} {
  check_fail "no net is longer than $long_net_um um"
}
puts "estimate: [llength $long_nets] nets longer than $long_net_um um"

set scene [sta::cmd_scene]
foreach item $long_nets {
  lassign $item db_net net length
  set estimated([$db_net getName]) [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
}

# Worst setup paths, one for each endpoint
# Recovery checks on the reset tree are left out, as they are no setup paths.
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {4 * $path_count}] \
    -endpoint_path_count 1 -sort_by_slack] {
  if {[$path_end check_role] in {recovery removal}} {
    continue
  }
  lappend worst [list [$path_end startpoint] [$path_end endpoint] {*}[path_figures $path_end]]
  if {[llength $worst] == $path_count} {
    break
  }
}
if {[llength $worst] < $path_count} {
  check_fail "only [llength $worst] setup paths found"
}

# Extraction
set spef [check_read_extraction]
puts "estimate: extraction $spef"

set file [open $check_out/nets.tsv w]
puts $file "net\tlength_um\testimated_ff\textracted_ff\tpins_ff"
foreach item $long_nets {
  lassign $item db_net net length
  set name [$db_net getName]
  set extracted [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
  set pins [expr {[sta::Net_pin_capacitance $net $scene max] * 1e15}]
  puts $file [format "%s\t%.2f\t%.4f\t%.4f\t%.4f" $name $length $estimated($name) $extracted $pins]
}
close $file

# The same paths on extraction
set file [open $check_out/paths.tsv w]
puts $file "startpoint\tendpoint\testimated_delay_ns\textracted_delay_ns\testimated_slack_ns\textracted_slack_ns"
foreach item $worst {
  lassign $item start end delay slack
  set from [expr {[get_property $start is_port] ? "-from" : "-through"}]
  set found [find_timing_paths $from $start -to $end -path_delay max -group_path_count 1]
  if {[llength $found] != 1} {
    check_fail "path from [get_full_name $start] to [get_full_name $end] not found on extraction"
  }
  lassign [path_figures [lindex $found 0]] extracted_delay extracted_slack
  puts $file [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [get_full_name $start] [get_full_name $end] \
    $delay $extracted_delay $slack $extracted_slack]
}
close $file
puts "estimate: wrote $check_out/nets.tsv and $check_out/paths.tsv"
