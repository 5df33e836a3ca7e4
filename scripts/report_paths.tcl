# Setup slack at ss in func of the requirements' known risks and of each port group

source [file join [file dirname [info script]] check_session.tcl]

if {[llength [check_routed_nets]] > 0} {
  set parasitics "extracted, [check_read_extraction]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
puts "paths: [file tail $check_database], parasitics $parasitics"

# Register cells of the first pattern that matches; the two transform settings name them apart
proc register_cells {patterns} {
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} {
      return $cells
    }
  }
  check_fail "no cells match any of $patterns"
}

proc register_pins {patterns} {
  return [get_pins -of_objects [register_cells $patterns] -filter "direction == input"]
}

set srams [get_cells -filter "ref_name == $::kit_sram"]
set groups [list \
  "window selection into the transform" [list -to [register_pins {u_fft16.input_*}]] \
  "constant multipliers" [list -to [register_pins {u_fft16.full.twiddle* u_fft16.halves.twiddle*}]] \
  "SRAM read data" [list -from $srams] \
  "accumulator loop" [list -from [register_cells {u_bins.accumulator* u_bins.rotating.*er*}] \
    -to [register_pins {u_bins.accumulator* u_bins.rotating.*er*}]] \
  "in_* inputs" [list -from [get_ports -filter "direction == input" in_*]] \
  "in_ready output" [list -to [get_ports in_ready]] \
  "out_ready input" [list -from [get_ports out_ready]] \
  "out_* and seed_* outputs" [list -to [get_ports -filter "direction == output" {out_* seed_*}]] \
  "rpt_ready input" [list -from [get_ports rpt_ready]] \
  "rpt_* outputs" [list -to [get_ports -filter "direction == output" rpt_*]] \
  "all func paths" {} \
]

set file [open $check_out/paths.txt w]
puts $file "# worst setup paths at ss in func on [file tail $check_database], parasitics $parasitics"
foreach {name selection} $groups {
  set found [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -sort_by_slack]
  set found [lsearch -all -inline -not -regexp [lmap path $found {
    expr {[$path check_role] in {recovery removal} ? "" : $path}
  }] {^$}]
  if {![llength $found]} {
    check_fail "no path for $name"
  }
  set path [lindex $found 0]
  set line [format "%-28s %8.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  puts "paths: $line"
  puts $file $line
}
close $file
