# sky130hd technology, from the run-time views and values of flow/lib/kit_setup.py

source $::env(KIT_DIR)/kit_values.tcl

# Corners
# Each corner pairs the cells' Liberty with the wire values of one extraction corner. The SRAM has a
# typical view only, so every corner takes that one. KIT_CORNERS names the corners of a session, ss alone
# by default; with several, the script defines a scene for each, named after its corner (ss_func), with
# the files of kit_liberty(CORNER), and then calls kit_design_settings.
set kit_corner_views {
  ss {slow max}
  tt {typical nom}
  ff {fast min}
}
set kit_corners {ss}
if {[info exists ::env(KIT_CORNERS)]} {
  set kit_corners $::env(KIT_CORNERS)
}

# Liberty
set kit_read {}
foreach corner $kit_corners {
  set library [lindex [dict get $kit_corner_views $corner] 0]
  set kit_liberty($corner) [list [set kit_${library}_lib] $kit_sram_lib]
  foreach file $kit_liberty($corner) {
    if {$file ni $kit_read} {
      read_liberty $file
      lappend kit_read $file
    }
  }
}

# Physical views, unless a database has brought them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  read_lef $kit_sram_lef
}

# Wire values of one extraction corner, for all scenes or for one
proc kit_wire_values {rc args} {
  foreach layer {met1 met2 met3 met4 met5} {
    lassign $::kit_layer_rc($rc,$layer) resistance capacitance
    set_layer_rc {*}$args -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach via {mcon via via2 via3 via4} {
    set_layer_rc {*}$args -via $via -resistance $::kit_via_r($rc,$via)
  }
  set_wire_rc {*}$args -signal -layers {met2 met3}
  set_wire_rc {*}$args -clock -layers {met3 met4}
}

# Cells and wires of the linked design
# OpenROAD takes these only once a design is linked. This file calls kit_design_settings itself when it
# is sourced after read_db. A script that links its netlist after this file calls it after link_design.
proc kit_design_settings {} {
  # Banned cells
  set_dont_use $::kit_dont_use

  # Delay cells serve hold repair alone, through kit_repair_hold
  set_dont_use $::kit_hold_cells

  # Wire values for estimates before extraction
  if {[llength $::kit_corners] == 1} {
    kit_wire_values [lindex [dict get $::kit_corner_views $::kit_corners] 1]
    return
  }
  foreach scene [sta::scenes] {
    if {[string match {_*_p_Scene} $scene]} {
      set scene [get_name $scene]
    }
    if {$scene eq "default"} {
      continue
    }
    set corner [lindex [split $scene _] 0]
    if {$corner ni $::kit_corners} {
      error "kit: scene $scene is named after no corner of $::kit_corners"
    }
    kit_wire_values [lindex [dict get $::kit_corner_views $corner] 1] -corner $scene
  }
}
set kit_chip [[ord::get_db] getChip]
if {$kit_chip ne "NULL" && [$kit_chip getBlock] ne "NULL"} {
  kit_design_settings
}

# Cell padding
# The npc of kit_padded_cells steps back from their sides by less than the npc spacing, so beside some
# neighbours the merged npc has a notch that breaks npc.2. Each gets one site on both sides before every
# legalisation.
proc kit_cell_padding {} {
  foreach cell $::kit_padded_cells {
    set_placement_padding -masters [get_lib_cells */$cell] -left 1 -right 1
  }
}

# Clock nets
# Clock nets carry only kit_clock_cells: the tree is built from kit_clock_buffers with this root.
set kit_clock_root sky130_fd_sc_hd__clkbuf_16

# Setup margins by stage, in ns
# Each stage repairs to this slack, so that the next stage starts with it in hand. make check-margins
# follows the 200 worst func endpoints of a stage's last report into the next stage's first report
# (after the new stage's slew repair) and measures the fall of their worst slack; after the last stage
# the fall is taken to sign-off's worst func slack. Beside each margin is the fall measured on the
# routed layout of commit 028b0b1's flow, two cycles per transform, with the clock stage's repair
# on global routes. A negative fall is a gain.
set kit_setup_margin(place) 0.30 ;# place +0.701 to cts_design +0.541 ns, a fall of 0.160 ns
set kit_setup_margin(cts) 0.20 ;# cts +0.385 to grt_design +0.376 ns, a fall of 0.009 ns
set kit_setup_margin(global_route) 0.10 ;# global_route +0.376 to detailed_route +0.612 ns, a gain of 0.236 ns
set kit_setup_margin(detailed_route) 0.0 ;# eco +0.612 to sign-off +0.713 ns, a gain of 0.101 ns

# Hold repair with delay cells alone
proc kit_repair_hold {args} {
  set_dont_use $::kit_buffers
  unset_dont_use $::kit_hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::kit_hold_cells
  unset_dont_use $::kit_buffers
}
