# Worst port slacks and clock figures of the routed block, or of its timing model in a wrapper

set source $::env(PORT_TIMING_SOURCE)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set views $::env(VIEWS_DIR)

# The model's setup and hold arcs hold the block's derates already, and its
# clock-to-output arcs take the derate that the constraints give the instance,
# as they will at the top.
if {$source eq "model"} {
  source $::env(KIT_TCL)
  read_lef $views/$design.lef
  read_liberty $views/${design}_$corner.lib
  read_verilog $::env(VIEWS_CHECK_DIR)/model_wrapper.v
  link_design ${design}_wrapper
} else {
  read_db $::env(VIEWS_DB)
  source $::env(KIT_TCL)
  read_spef $views/${design}_$corner.spef
}
if {$::kit_corners ne [list $corner]} {
  error "port timing at $corner needs that corner alone, not $::kit_corners"
}

set ::clock_tree_built 1
set ::env(SDC_MODE) $::env(PORT_TIMING_MODE)
read_sdc $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]

# Clock arrivals under the signed-off constraints
# The reference register of each clock's port budgets with its early and late
# arrival, and the earliest and latest arrival at any clock pin, SRAMs included.
if {[info exists ::env(PORT_TIMING_ARRIVALS)]} {
  set file [open $::env(PORT_TIMING_ARRIVALS) w]
  foreach clock {clk_sym clk_rpt} {
    set mean [mean_clock_arrival $clock]
    set pin [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    with_output_to_variable text {report_clock_latency -clocks $clock -digits 6}
    if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} $text -> earliest latest]} {
      error "no latency of $clock: $text"
    }
    set line [list $clock $corner mean [format %.4f $mean] reference [get_full_name $pin] \
      early [format %.4f $early] late [format %.4f $late] earliest [format %.4f $earliest] latest [format %.4f $latest]]
    puts $file $line
    puts "ports: arrival $line"
  }
  close $file
}

set srams [lmap cell [get_cells -quiet -filter "ref_name == $::kit_sram"] {get_full_name $cell}]
set file [open $::env(PORT_TIMING_OUT) w]
puts $file "kind,name,figure,value,start,end,sram"

# Port groups
# A group without paths of a kind (the resets' hold in func) gets no value.
foreach {group direction patterns} {
  "in_*" input in_*
  "in_ready" output in_ready
  "out_*, seed_*" output {out_* seed_*}
  "out_ready" input out_ready
  "rpt_ready" input rpt_ready
  "rpt_valid, rpt_data" output rpt_*
  "scan_in" input scan_in*
  "scan_out" output scan_out*
  "rst_sym_n, rst_rpt_n" input rst_*
} {
  set ports [get_ports -filter "direction == $direction" $patterns]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {figure delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts $file "port,\"$group\",$figure,,,,0"
      continue
    }
    set through_sram 0
    foreach point [get_property $worst points] {
      set pin [get_full_name [get_property $point pin]]
      foreach sram $srams {
        if {[string first $sram/ $pin] == 0} {
          set through_sram 1
        }
      }
    }
    puts $file [join [list port "\"$group\"" $figure [format %.4f [get_property $worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] $through_sram] ,]
  }
}

# Clock pins
# The model's clock-tree delay carries no derate, so the block's is read
# without one too.
unset_timing_derate
foreach clock {clk_sym clk_rpt} {
  if {$source eq "model"} {
    with_output_to_variable text {report_clock_latency -include_internal_latency -clocks $clock -digits 6}
  } else {
    with_output_to_variable text {report_clock_latency -clocks $clock -digits 6}
  }
  if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} $text -> earliest latest]} {
    error "no latency of $clock: $text"
  }
  puts $file "clock,$clock,insertion_min,[format %.4f $earliest],,,0"
  puts $file "clock,$clock,insertion_max,[format %.4f $latest],,,0"
  with_output_to_variable text {report_net -digits 6 [get_nets -of_objects [get_ports $clock]]}
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
    error "no capacitance of $clock: $text"
  }
  puts $file "clock,$clock,pin_capacitance,[format %.5f $high],,,0"
}
close $file
puts "ports: $source at $corner, [file tail $::env(PORT_TIMING_OUT)]"
