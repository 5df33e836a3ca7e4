# Functional ECO on a routed block: the netlist edits of a change, placed beside the cells they
# connect to, joined to the clock tree and the scan chains, and the touched nets routed again

read_db $::env(ECO_START_DB)
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/timing.tcl
read_constraints_on_tree
file mkdir $::env(REPORTS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
kit_cell_padding
set eco_block [ord::get_db_block]
set eco_unit [$eco_block getDbUnitsPerMicron]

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
    foreach bterm [$net getBTerms] {
      lappend pins [list port [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $eco_block]
set start_cells [dict create]
foreach inst [$eco_block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Edits
# The edit file calls the procedures below, one object each, so that a name that the database
# lacks stops the stage.
set eco_new {}
set eco_clock_requests {}
set eco_scan_requests {}
set eco_removed 0

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_delete {name} {
  odb::dbInst_destroy [eco_inst $name]
  incr ::eco_removed
}

proc eco_make_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create $::eco_block $name
}

proc eco_make_cell {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  if {[$::eco_block findInst $name] ne "NULL"} {
    error "eco: instance $name exists"
  }
  set inst [odb::dbInst_create $::eco_block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_new $inst
}

proc eco_connect {name pin net_name} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  set net [eco_net $net_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_port_net {port net_name} {
  set bterm [$::eco_block findBTerm $port]
  $bterm disconnect
  $bterm connect [eco_net $net_name]
}

proc eco_clock_flop {name group} {
  lappend ::eco_clock_requests [list $name $group]
}

proc eco_scan_flop {name} {
  lappend ::eco_scan_requests $name
}

source $::env(ECO_EDITS)
puts "eco_patch: [llength $eco_new] cells added, $eco_removed removed"

# Nets left without pins go, and every other signal net must have one driver.
set empty 0
foreach net [$eco_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1 && [$net getSigType] ne "GROUND" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set only_diodes 1
    foreach iterm [$net getITerms] {
      if {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        set only_diodes 0
      }
    }
    if {!$only_diodes || $drivers > 1} {
      error "eco: net [$net getName] has $drivers drivers"
    }
  }
}
puts "eco_patch: $empty empty nets removed"
global_connect

# Placement
# Every cell of the start is locked while the new cells are legalised, so that only they move.
foreach inst [$eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Clock
# A new register joins the leaf net of its clock (the gate or the port that drives it in the
# synthesized netlist) whose driver is nearest. The leaf copies of a clock gate carry the gate's
# name with a copy number.
proc clock_group {net} {
  for {set step 0} {$step < 40} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      regsub {_copy[0-9]+$} [$inst getName] {} name
      return $name
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_group [dict create]
foreach inst [$eco_block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL" || [lsearch -exact $eco_new $inst] >= 0} {
    continue
  }
  set net [$clock getNet]
  if {$net ne "NULL" && ![dict exists $leaf_group [$net getName]]} {
    dict set leaf_group [$net getName] [clock_group $net]
  }
}

foreach request $eco_clock_requests {
  lassign $request name group
  set inst [eco_inst $name]
  lassign [inst_center $inst] x y
  set best ""
  set distance 0
  dict for {net_name net_group} $leaf_group {
    if {$net_group ne $group} {
      continue
    }
    set net [$eco_block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [inst_center [$iterm getInst]] leaf_x leaf_y
        set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $here < $distance} {
          set best $net
          set distance $here
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf of $group for $name"
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  $clock connect $best
  puts "eco_patch: $name clocked from [$best getName] of $group, [format %.1f [expr {double($distance) / $eco_unit}]] um away"
}

# Scan
# Chains are followed from each scan input through the scan data pins, across the buffers that
# repair put on the way. A new register goes after its nearest register in a chain of its clock
# that is shorter than the longest, so the chains stay as balanced as the start's.
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list $iterm $inst]
    } elseif {[regexp {__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d|inv|clkinv|bufinv)_} [[$inst getMaster] getName]] && $pin eq "A"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach next [scan_next [$output getNet]] {
            lappend found [list $iterm [lindex $next 1]]
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm port]
    }
  }
  return $found
}

set chains {}
foreach bterm [lsort -dictionary [lmap b [$eco_block getBTerms] {expr {[string match scan_in* [$b getName]] ? $b : [continue]}}]] {
  set chain {}
  set net [$bterm getNet]
  set clock ""
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      set names [lmap entry $next {expr {[lindex $entry 1] eq "port" ? "port" : [[lindex $entry 1] getName]}}]
      error "eco: chain of [$bterm getName] branches or ends after [llength $chain] registers, at [$net getName]: $names"
    }
    lassign [lindex $next 0] pin inst
    if {$inst eq "port"} {
      break
    }
    lappend chain [list $inst $pin]
    if {$clock eq ""} {
      set clock [clock_group [[$inst findITerm CLK] getNet]]
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend chains [list [$bterm getName] $chain]
  puts "eco_patch: [$bterm getName] chain of [llength $chain] registers"
}

# Clock domain of a register: the port at the root of its clock
proc clock_port {inst} {
  set group [clock_group [[$inst findITerm CLK] getNet]]
  while {![string match port:* $group] && $group ne ""} {
    set gate [eco_inst $group]
    set group [clock_group [[$gate findITerm CLK] getNet]]
  }
  return $group
}

foreach name $eco_scan_requests {
  set inst [eco_inst $name]
  set port [clock_port $inst]
  lassign [inst_center $inst] x y

  # Chains of the register's clock that are shorter than the longest, so that no chain grows
  # past the longest of the start
  set longest 0
  set least ""
  foreach entry $chains {
    set length [llength [lindex $entry 1]]
    set longest [expr {max($longest, $length)}]
    set least [expr {$least eq "" ? $length : min($least, $length)}]
  }
  set shortest ""
  set best 0
  set distance ""
  set index 0
  foreach entry $chains {
    lassign $entry chain_name chain
    set length [llength $chain]
    if {[clock_port [lindex $chain 0 0]] eq $port && ($length < $longest || $least == $longest)} {
      for {set position 0} {$position < $length - 1} {incr position} {
        lassign [inst_center [lindex $chain $position 0]] other_x other_y
        set here [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance eq "" || $here < $distance} {
          set shortest $index
          set best $position
          set distance $here
        }
      }
    }
    incr index
  }
  if {$shortest eq ""} {
    error "eco: no chain of $port shorter than the longest for $name"
  }
  lassign [lindex $chains $shortest] chain_name chain
  set previous [lindex $chain $best 0]
  set following [lindex [scan_next [[$previous findITerm Q] getNet]] 0 1]

  # The register goes in front of the next one's scan data pin: it takes what that pin took, through
  # the buffers and inverters that repair put on the way and that may serve other loads too, and
  # passes it on, so every link keeps its inversions.
  set onward [$following findITerm SCD]
  [$inst findITerm SCD] connect [$onward getNet]
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  $onward disconnect
  $onward connect [[$inst findITerm Q] getNet]
  set chain [linsert $chain [expr {$best + 1}] [list $inst [$inst findITerm SCD]]]
  lset chains $shortest [list $chain_name $chain]
  puts "eco_patch: $name in chain $chain_name after [$previous getName], [format %.1f [expr {double($distance) / $eco_unit}]] um away"
}
# The chains as the scan checks read them, in the form of the stitching report
foreach entry $chains {
  lassign $entry chain_name chain
  regexp {\[([0-9]+)\]} $chain_name -> index
  set clock [string range [clock_port [lindex $chain 0 0]] 5 end]
  puts "scan: chain $index in $clock, [llength $chain] flops"
}

# Routing
# Wires of every net whose pins changed or moved are taken out and routed again.
# The list of them goes to the closing rounds, which repair these nets alone with a margin.
set touched 0
set touched_file [open $::env(RESULTS)/route_nets.txt w]
dict for {net_name pins} [net_signatures $eco_block] {
  if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} {
    continue
  }
  set net [$eco_block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $touched_file $net_name
  incr touched
}
close $touched_file
puts "eco_patch: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_patch_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
puts "eco_patch: [count_router_violations $::env(REPORTS)/eco_patch_drc.rpt] router violations"

write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
write_verilog $::env(RESULTS)/route.v
