# ECO round on the routed fsync: repairs on extracted wires, and the touched nets routed again

read_db $::env(RESULTS)/route.odb
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/timing.tcl
read_constraints_on_tree
file mkdir $::env(REPORTS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
set block [ord::get_db_block]

# Parasitics
# Sign-off's own SPEF of each corner is taken where ECO_PARASITICS names a
# folder that holds them, else the routed database is extracted here.
set spef_found 1
foreach corner [list $setup_corner $hold_corner] {
  set spef [file join $::env(ECO_PARASITICS) $::env(ECO_SPEF_$corner)]
  if {$::env(ECO_PARASITICS) eq "" || ![file isfile $spef]} {
    set spef_found 0
  }
}
if {$spef_found} {
  foreach corner [list $setup_corner $hold_corner] {
    foreach mode $::env(MODES) {
      read_spef -corner ${corner}_$mode [file join $::env(ECO_PARASITICS) $::env(ECO_SPEF_$corner)]
    }
  }
  puts "eco: parasitics from $::env(ECO_PARASITICS)"
} else {
  read_extraction eco_start
  puts "eco: parasitics extracted from the routed database"
}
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

# Repairs
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::kit_setup_margin(detailed_route) -skip_pin_swap -skip_gate_cloning
kit_repair_hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap

# Antenna diodes
# The router's antenna check passes some long met4 runs into small gates that
# sign-off's check_antennas fails by a few percent. Each gate that sign-off's
# antenna reports (ECO_ANTENNA_REPORT) name gets a diode beside it. This comes
# after the repairs, since a named gate can be a hold buffer that an earlier
# round made.
# A gate that a later round names again gets one more diode.
set diodes 0
set buffers 0
set buffered {}
set violations {}
foreach report $::env(ECO_ANTENNA_REPORT) {
  if {![file isfile $report]} {
    error "eco: no antenna report $report"
  }
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: } $line]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin_name $name
    } elseif {[string match "*(VIOLATED)*" $line] && $pin_name ne "" && $pin_name ni $pins} {
      lappend pins $pin_name
    }
  }
  close $file
  lappend violations {*}$pins
}

# The reports may come from earlier rounds, so each gate is found by its pin,
# whatever its net is called now. The diode goes to the pin itself, which on
# an SRAM lies far from the macro's origin.
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
foreach pin_name $violations {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] eq "NULL"} {
    puts "eco: no pin $pin_name of the antenna reports in the database"
    continue
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # An SRAM pin lies on met4, so the wire that breaks the rule joins it on
  # met4, and sign-off counts no diode's gate there. A buffer beside the pin
  # takes that wire instead, and leaves the pin only a short stub. One is
  # enough, however many rounds name the pin.
  if {[[$inst getMaster] isBlock]} {
    if {$pin_name in $buffered} {
      continue
    }
    lappend buffered $pin_name
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $::env(ECO_PIN_BUFFER) \
      -buffer_name eco_pin_buffer -net_name eco_pin_net -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
      [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    incr buffers
    continue
  }
  set cell [odb::dbInst_create $block $diode eco_diode_$diodes]
  [$cell findITerm DIODE] connect [$iterm getNet]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr diodes
}
global_connect
puts "eco: $diodes antenna diodes and $buffers buffers at SRAM pins from sign-off's reports"

detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved are taken out and routed again.
set touched 0
dict for {name pins} [net_signatures $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
puts "eco: [count_router_violations $::env(REPORTS)/eco_drc.rpt] router violations"

# Fill cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt]
puts "eco: $antennas antenna violations"

check_clock_cells [concat $::env(CTS_TRUNK_CLOCK) $::env(CTS_PORT_CLOCKS)]

write_db $::env(RESULTS)/eco.odb
write_def $::env(RESULTS)/eco.def
write_verilog $::env(RESULTS)/eco.v

# Timing on extracted wires
read_extraction eco
report_stage eco
report_clock_tree eco
report_design_area
