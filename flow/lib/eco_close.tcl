# Closing round of a functional ECO on its routed database: repairs on extracted wires, antennas and fill, as in the frozen flow's own ECO stage, with names of the ECO's own

read_db $::env(RESULTS)/$::env(ECO_CLOSE_IN).odb
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/timing.tcl
read_constraints_on_tree
file mkdir $::env(REPORTS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
kit_cell_padding
set block [ord::get_db_block]

# Parasitics
# The routed database is extracted here with the kit's rules, as sign-off
# extracts it.
read_extraction eco_start
report_stage eco_start

# Pins and places of each signal net before the edits
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set start_signatures $before

# Nets that the ECO made or changed so far: those of the edit stage and of earlier rounds
set eco_nets [dict create]
set nets_file [open $::env(RESULTS)/$::env(ECO_CLOSE_IN)_nets.txt]
foreach net_name [split [string trim [read $nets_file]] "\n"] {
  dict set eco_nets $net_name 1
}
close $nets_file
puts "eco: [dict size $eco_nets] nets made or changed by the ECO so far"

# Repairs
remove_fillers
global_route -start_incremental
# Slews and loads are repaired to their limits on every net, and with 10% to spare on the ECO's
# nets alone, since sign-off's extraction read 0.507 ns on a new net that repair had left just
# under the 0.5 ns limit. The start's other nets passed sign-off as they are, and a margin on them
# too took 136 buffers on 132 nets of fsync, most of them far from the change. They are held
# untouched while the margin is repaired.
repair_design
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $eco_nets [$net getName]] \
        || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
repair_design -slew_margin 10 -cap_margin 10
foreach net $held {
  $net setDoNotTouch 0
}
puts "eco: margin repaired on [dict size $eco_nets] nets, [llength $held] held"
repair_timing -setup -setup_margin $::kit_setup_margin(detailed_route) -skip_pin_swap -skip_gate_cloning
kit_repair_hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
repair_test_controls

# Antennas
# The router's own check read the met4 ratios of long nets into small gates
# 3 to 8 times lower than sign-off's (the read-data nets of the SRAMs among
# them), so the layout is checked as sign-off checks it: the routed DEF in a
# plain OpenROAD session with the flow platform's LEFs. Every gate pin whose ratio on some layer comes
# within ECO_ANTENNA_MARGIN percent of its limit is repaired here: a diode
# beside the gate, or a buffer beside an SRAM pin.
# A clock net takes a diode only where it breaks the rule itself, since its
# nets should carry clock cells alone. A pin that an earlier round repaired
# is taken again only where it still breaks the rule.
# The amount by which each listed pin's worst ratio exceeds its limit, from
# the last check (negative where it is only within the margin)
set eco_excess [dict create]

proc eco_antenna_pins {report margin done} {
  set ::eco_excess [dict create]
  set def [file rootname $report].def
  write_def $def
  set ::env(ANTENNA_TECH_LEF) $::env(CHECK_TECH_LEF)
  set ::env(ANTENNA_CELL_LEF) $::env(CHECK_CELL_LEF)
  set ::env(ANTENNA_MACRO_LEF) $::kit_sram_lef
  set ::env(ANTENNA_DEF) $def
  set ::env(ANTENNA_REPORT) $report
  file delete -force $report
  exec openroad -exit -no_init [file join $::env(FLOW_DIR) antenna_check.tcl] >& [file rootname $report].log
  if {![file isfile $report]} {
    error "eco: the antenna check wrote no report, see [file rootname $report].log"
  }
  set block [ord::get_db_block]
  set share [expr {1.0 - $margin / 100.0}]
  set pins {}
  set clock_net 0
  set pin_name ""
  set partial ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
      set net [$block findNet [string map {\\ {}} $net_name]]
      if {$net eq "NULL"} {
        set net [$block findNet $net_name]
      }
      set clock_net [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin_name $name
    } elseif {[regexp {^\s+Partial area ratio:\s+(\S+)} $line -> value]} {
      set partial $value
    } elseif {[regexp {^\s+Required ratio:\s+(\S+) \((Gate|Side) area\)} $line -> required]} {
      set limit [expr {$clock_net || $pin_name in $done ? $required : $required * $share}]
      if {$required > 0 && $partial ne "" && $partial > $limit && $pin_name ne ""} {
        if {$pin_name ni $pins} {
          lappend pins $pin_name
          dict set ::eco_excess $pin_name [expr {$partial - $required}]
        } else {
          dict set ::eco_excess $pin_name [expr {max([dict get $::eco_excess $pin_name], $partial - $required)}]
        }
      }
      set partial ""
    }
  }
  close $file
  return $pins
}

# Puts a diode beside each named gate pin, more where a diode did not mend
# it, or a buffer beside an SRAM pin, and returns the count of pins
proc eco_fix_antennas {pins round repaired} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set count 0
  foreach pin_name $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL" || [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] eq "NULL"} {
      error "eco: no pin $pin_name of the antenna check in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # An SRAM pin lies on met4, so the wire that breaks the rule joins it on
    # met4, and sign-off counts no diode's gate there. A buffer beside the pin
    # takes that wire instead, and leaves the pin only a short stub.
    # A gate that still breaks the rule with a diode gets as many more as its
    # excess calls for, ECO_DIODE_GAIN of the met4 side-area ratio each, and
    # one to spare. A buffer beside such a gate, or halfway along its net,
    # left the met4 of a net with many loads where it was: the run then
    # ended on the buffer's input, as far over as before (4,769 against
    # 3,661 in fsync).
    set unit [$block getDbUnitsPerMicron]
    if {[[$inst getMaster] isBlock]} {
      insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $::env(ECO_PIN_BUFFER) \
        -buffer_name $::env(ECO_NAME)_pin_buffer -net_name $::env(ECO_NAME)_pin_net \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
      incr count
      continue
    }
    set diodes 1
    if {$pin_name in $repaired} {
      set excess [dict get $::eco_excess $pin_name]
      set diodes [expr {max(1, int(ceil($excess / double($::env(ECO_DIODE_GAIN)))) + 1)}]
    }
    for {set index 0} {$index < $diodes} {incr index} {
      set cell [odb::dbInst_create $block $diode $::env(ECO_NAME)_diode_${round}_${count}_$index]
      [$cell findITerm DIODE] connect [$iterm getNet]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr count
  }
  global_connect
  return $count
}

# Wires of every net whose pins changed or moved are taken out and routed
# again.
proc eco_reroute {before name} {
  set block [ord::get_db_block]
  kit_cell_padding
  detailed_placement
  check_placement -verbose
  set touched 0
  dict for {net_name pins} [net_signatures $block] {
    if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} {
      continue
    }
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: $touched nets touched"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/${name}_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  puts "eco: [count_router_violations $::env(REPORTS)/${name}_drc.rpt] router violations after $name"
}

set antenna_pins [eco_antenna_pins $::env(REPORTS)/eco_antennas_start.rpt $::env(ECO_ANTENNA_MARGIN) {}]
puts "eco: [llength $antenna_pins] gate pins within $::env(ECO_ANTENNA_MARGIN)% of an antenna limit"
eco_fix_antennas $antenna_pins 0 {}
set repaired $antenna_pins
eco_reroute $before eco

# New wires can come near a limit again, so the check is repeated on them.
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set antenna_pins [eco_antenna_pins $::env(REPORTS)/eco_antennas_$round.rpt $::env(ECO_ANTENNA_MARGIN) $repaired]
  puts "eco: round $round, [llength $antenna_pins] gate pins within $::env(ECO_ANTENNA_MARGIN)% of an antenna limit"
  if {[llength $antenna_pins] == 0} {
    break
  }
  set before [net_signatures $block]
  global_route -start_incremental
  eco_fix_antennas $antenna_pins $round $repaired
  lappend repaired {*}$antenna_pins
  eco_reroute $before eco_$round
}

# Fill cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antennas [llength [eco_antenna_pins $::env(REPORTS)/eco_antennas.rpt 0 {}]]
puts "eco: $antennas gate pins over an antenna limit"

check_clock_cells [concat $::env(CTS_TRUNK_CLOCK) $::env(CTS_PORT_CLOCKS)]

# Nets made or changed by the ECO, this round's included, for the next round
dict for {net_name pins} [net_signatures $block] {
  if {![dict exists $start_signatures $net_name] || [dict get $start_signatures $net_name] ne $pins} {
    dict set eco_nets $net_name 1
  }
}
set nets_file [open $::env(RESULTS)/$::env(ECO_CLOSE_OUT)_nets.txt w]
puts -nonewline $nets_file [join [lsort [dict keys $eco_nets]] "\n"]
puts $nets_file ""
close $nets_file

write_db $::env(RESULTS)/$::env(ECO_CLOSE_OUT).odb
write_def $::env(RESULTS)/$::env(ECO_CLOSE_OUT).def
write_verilog $::env(RESULTS)/$::env(ECO_CLOSE_OUT).v

# Timing on extracted wires
read_extraction eco
report_stage eco
report_clock_tree eco
report_design_area
