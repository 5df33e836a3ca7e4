# Timing scenes of the stages from the clock tree on, and their reports

# Scenes
# Each mode is timed at the setup and at the hold corner (ss_func, ff_func and
# so on). Repairs see every scene, so hold is also met at ss and setup at ff.
set setup_corner $::env(SETUP_CORNER)
set hold_corner $::env(HOLD_CORNER)
foreach corner [list $setup_corner $hold_corner] {
  if {$corner ni $::kit_corners} {
    error "corner $corner is not among the kit's corners $::kit_corners"
  }
}

proc read_constraints {} {
  foreach mode $::env(MODES) {
    read_sdc -mode $mode $::env(SDC_FILE)
  }
}

read_constraints
foreach corner $::kit_corners {
  foreach mode $::env(MODES) {
    define_scene ${corner}_$mode -mode $mode -liberty $::kit_liberty($corner)
  }
}
kit_design_settings
set_mode [lindex $::env(MODES) 0]

# After the tree the port budgets count from the registers' mean clock
# arrival, which the constraints measure when they are read again.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_constraints
  foreach mode $::env(MODES) {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::env(MODES) 0]
}

# Slews on the test controls
# scan_en and test_mode are constant in both modes, so repairs see no edge on
# their nets, nor on the logic behind them, and leave those slews alone, while
# sign-off holds every pin to the slew limit. Timing repairs also rebuffer
# that logic (a scan_en inverter that feeds clock gates' SCE pins was left
# with a 2.1 ns edge). Every stage that repairs therefore repairs once more
# with the case analysis lifted, and then reads the constraints again.
proc repair_test_controls {} {
  foreach mode $::env(MODES) {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design
  read_constraints_on_tree
}

# Stage reports
# One line for each mode with setup at the setup corner, then one with hold
# at the hold corner; the worst paths of each go to files of their own.
proc report_stage {name} {
  set file [open $::env(REPORTS)/$name.rpt w]
  foreach mode $::env(MODES) {
    set scene [sta::find_scene ${::setup_corner}_$mode]
    set worst [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set line [format "%s: %s worst slack %.3f ns, tns %.3f ns" $name $mode $worst $tns]
    puts $line
    puts $file $line
  }
  foreach mode $::env(MODES) {
    set scene [sta::find_scene ${::hold_corner}_$mode]
    set worst [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    set line [format "%s: %s hold at %s, worst slack %.3f ns, tns %.3f ns" $name $mode $::hold_corner $worst $tns]
    puts $line
    puts $file $line
  }
  close $file

  foreach mode $::env(MODES) {
    report_checks -scenes ${::setup_corner}_$mode -path_delay max -group_path_count $::env(REPORT_PATHS) \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/${name}_paths_$mode.rpt
    report_checks -scenes ${::setup_corner}_$mode -path_delay max -group_path_count $::env(REPORT_PATHS) \
      -format end -sort_by_slack > $::env(REPORTS)/${name}_ends_$mode.rpt
    report_checks -scenes ${::hold_corner}_$mode -path_delay min -group_path_count $::env(REPORT_PATHS) \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/${name}_hold_$mode.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/${name}_electrical.rpt

  # The worst func endpoints, by which make check-margins follows the same
  # endpoints from one stage to the next
  report_checks -scenes ${::setup_corner}_func -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -format end -digits 3 > $::env(REPORTS)/${name}_margin_ends.rpt
}

# Clock insertion delay and skew at the setup corner
proc report_clock_tree {name} {
  set file [open $::env(REPORTS)/${name}_clock.rpt w]
  foreach clock [all_clocks] {
    set clock [get_name $clock]
    with_output_to_variable latency {report_clock_latency -clocks $clock -scenes ${::setup_corner}_func -digits 3}
    with_output_to_variable skew {report_clock_skew -clocks $clock -scenes ${::setup_corner}_func -digits 3}
    puts $file $latency
    puts $file $skew
  }
  close $file
}

# Extracted parasitics
# Each corner is extracted with the kit's rules of its own RC corner, and its
# SPEF, written under the given name, times both modes.
proc read_extraction {name} {
  foreach corner [list $::setup_corner $::hold_corner] {
    set rc [lindex [dict get $::kit_corner_views $corner] 1]
    define_process_corner -ext_model_index 0 $rc
    extract_parasitics -ext_model_file [format $::env(EXTRACTION_RULES) $rc]
    write_spef $::env(RESULTS)/${name}_$corner.spef
  }
  foreach corner [list $::setup_corner $::hold_corner] {
    foreach mode $::env(MODES) {
      read_spef -corner ${corner}_$mode $::env(RESULTS)/${name}_$corner.spef
    }
  }
}

# Cells on clock nets
# From each clock port down to the registers and SRAMs, every cell that
# drives a clock net must be a clock buffer, a clock inverter or a clock gate.
proc check_clock_cells {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set wrong {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL"} {
        continue
      }
      if {[$master getName] ni $::kit_clock_cells} {
        lappend wrong "[$inst getName] ([$master getName])"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach item [lrange $wrong 0 19] {
    puts "check: cell on a clock net that is no clock cell: $item"
  }
  if {[llength $wrong] > 0} {
    error "[llength $wrong] cells on clock nets that are not clock cells"
  }
  puts "check: [dict size $seen] clock nets carry clock cells only"
}

# Violations in the router's report of its last pass; an empty file is a clean route
proc count_router_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
