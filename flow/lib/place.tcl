# Placement at ss, in the global or the detail step that PLACE_STEP names

set step $::env(PLACE_STEP)
if {$step eq "global"} {
  read_db $::env(RESULTS)/floorplan.odb
} else {
  read_db $::env(RESULTS)/gplace.odb
}
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# Constraints by mode
# Every query of the constraints that finds nothing is recorded, so that a
# constraint naming a lost object stops the run instead of passing as a
# warning.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
foreach mode $::env(MODES) {
  set_mode $mode
  read_sdc -mode $mode $::env(SDC_FILE)
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}
# One scene for each mode, at the one corner that placement times
if {[llength $::env(KIT_CORNERS)] != 1} {
  error "placement times one corner, not $::env(KIT_CORNERS)"
}
set corner $::env(KIT_CORNERS)
set libraries {}
foreach library [get_libs *] {
  lappend libraries [get_name $library]
}
foreach mode $::env(MODES) {
  define_scene ${corner}_$mode -mode $mode -liberty $libraries
}
set_mode [lindex $::env(MODES) 0]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $::env(REPORTS)

proc report_modes {name} {
  set file [open $::env(REPORTS)/$name.rpt w]
  foreach mode $::env(MODES) {
    set scene [sta::find_scene ${::corner}_$mode]
    set worst [sta::worst_slack_scene $scene max]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set line [format "%s: %s worst slack %.3f ns, tns %.3f ns" $name $mode [expr {$worst * 1e9}] [expr {$tns * 1e9}]]
    puts $line
    puts $file $line
  }
  close $file
}

if {$step eq "global"} {
  # First placement
  # Repairs leave scan_en alone until its tree is built by location.
  set scan_enable [get_nets -of_objects [get_ports scan_en]]
  set_dont_touch $scan_enable
  global_placement -timing_driven -density $::env(PLACE_DENSITY)

  # Scan chains and ports
  source $::env(FLOW_DIR)/scan.tcl
  scan_stitch_chains
  unset_dont_touch $scan_enable
  scan_buffer_enable
  buffer_ports

  # Port buffers
  # Later repairs took the buffer off an input that drives logic itself
  # (in_tag, into two gates), and sign-off wants a buffer at every port that
  # switches. Every input but the clocks and scan_en, which has a tree of its
  # own, gets a PORT_BUFFER that repairs keep.
  set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
  set clock_ports [concat $::env(CTS_TRUNK_CLOCK) $::env(CTS_PORT_CLOCKS) scan_en]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    set buffer NULL
    if {[llength $loads] == 1 && [regexp {__buf_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      $buffer swapMaster $port_buffer
    } else {
      set name [regsub -all {[][]} [$bterm getName] _]
      insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
      set buffer [[lindex [$net getITerms] 0] getInst]
      puts "place: [$bterm getName] gets a buffer"
    }
    $buffer setDoNotTouch 1
  }
  global_connect

  # Placement with the chains
  global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
  estimate_parasitics -placement
  report_modes gplace

  # Checks
  set failures {}
  foreach item $unmatched {
    lappend failures "constraint matches nothing: $item"
  }
  foreach mode $::env(MODES) {
    set_mode $mode
    set path $::env(REPORTS)/unconstrained_$mode.rpt
    check_setup -unconstrained_endpoints -verbose > $path
    if {[file size $path] > 0} {
      lappend failures "unconstrained endpoints in $mode, see $path"
    }
  }
  set_mode [lindex $::env(MODES) 0]

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed]} {
      lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
      lappend failures "macro $name has orientation [$inst getOrient]"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS)/grid_$net.rpt} message]} {
      lappend failures "grid $net: $message"
    }
  }

  foreach failure [lrange $failures 0 49] {
    puts "check: $failure"
  }
  if {[llength $failures] > 0} {
    error "placement checks: [llength $failures] failures"
  }

  write_db $::env(RESULTS)/gplace.odb
  write_def $::env(RESULTS)/gplace.def
  write_verilog $::env(RESULTS)/gplace.v
} else {
  # Repair
  estimate_parasitics -placement
  repair_design

  # Setup repair to this stage's margin
  # Pins are not swapped nor gates cloned, so that the logic stays as
  # synthesized for the equivalence checks.
  repair_timing -setup -setup_margin $::kit_setup_margin(place) -skip_pin_swap -skip_gate_cloning

  # Legalise
  kit_cell_padding
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  # Reports
  estimate_parasitics -placement
  report_modes place
  foreach mode $::env(MODES) {
    report_checks -scenes ${corner}_$mode -path_delay max -group_path_count $::env(REPORT_PATHS) \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/place_paths_$mode.rpt
    report_checks -scenes ${corner}_$mode -path_delay max -group_path_count $::env(REPORT_PATHS) \
      -format end -sort_by_slack > $::env(REPORTS)/place_ends_$mode.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/place_electrical.rpt
  report_checks -scenes ${corner}_func -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -format end -digits 3 > $::env(REPORTS)/place_margin_ends.rpt
  report_design_area

  write_db $::env(RESULTS)/place.odb
  write_def $::env(RESULTS)/place.def
  write_verilog $::env(RESULTS)/place.v
}
