# Clock trees of fsync: the clk_sym trunk, the trees below it, and repair on the tree

read_db $::env(RESULTS)/place.odb
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/timing.tcl
file mkdir $::env(REPORTS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Trunk path
# The trunk runs from the clock pin across to the channel's centre line and
# then along it to the centre of the core. The channel lies between the
# south (MX) and the north (R0) row of SRAMs.
set trunk_port $::env(CTS_TRUNK_CLOCK)
set pin_box [[$block findBTerm $trunk_port] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]

set channel_low [$core yMin]
set channel_high [$core yMax]
foreach cell [get_cells -filter "ref_name == $::env(MACRO_MASTER)"] {
  set inst [$block findInst [get_full_name $cell]]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($channel_low + $channel_high) / 2}]
set first_leg [expr {abs($centre_y - $pin_y)}]
set trunk_length [expr {$first_leg + abs($centre_x - $pin_x)}]
set segments [expr {max(1, round(double($trunk_length) / ($::env(CTS_TRUNK_SPACING) * $dbu)))}]
puts [format "cts: channel %.1f to %.1f um, trunk from %s at (%.1f %.1f) to (%.1f %.1f), %.0f um in %d segments" \
  [expr {double($channel_low) / $dbu}] [expr {double($channel_high) / $dbu}] $trunk_port \
  [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
  [expr {double($trunk_length) / $dbu}] $segments]

# Trunk repeaters
# One repeater stands at the pin and one at each segment's end; the last one,
# in the centre, drives the tap net with every sink that the port drove.
set repeater [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set site_width [[$repeater getSite] getWidth]
set row_height [[$repeater getSite] getHeight]
set port_net [[$block findBTerm $trunk_port] getNet]
set sinks [$port_net getITerms]

set trunk_cells {}
set trunk_nets {}
set input_net $port_net
for {set index 0} {$index <= $segments} {incr index} {
  set distance [expr {double($trunk_length) * $index / $segments}]
  if {$distance <= $first_leg} {
    set x $pin_x
    set y [expr {$pin_y + ($centre_y > $pin_y ? 1 : -1) * $distance}]
  } else {
    set x [expr {$pin_x + ($centre_x > $pin_x ? 1 : -1) * ($distance - $first_leg)}]
    set y $centre_y
  }
  set x [expr {[$core xMin] + round(($x - [$repeater getWidth] / 2 - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$repeater getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]

  set name ${trunk_port}_trunk_$index
  set buffer [odb::dbInst_create $block $repeater $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  # Nets get names of their own, because netlist readers refuse a cell that
  # shares its name with a net
  set output_net [odb::dbNet_create $block [expr {$index == $segments ? "${trunk_port}_tap" : "${name}_net"}]]
  $output_net setSigType CLOCK
  [$buffer findITerm X] connect $output_net
  lappend trunk_cells $buffer
  lappend trunk_nets $output_net
  set input_net $output_net
  puts [format "cts: repeater %s at (%.1f %.1f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set tap_net $input_net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}
global_connect

# Double width and spacing on the trunk, whose wires run up to a millimetre
create_ndr -name clock_trunk \
  -width [list $::env(CTS_TRUNK_LAYERS) *2] -spacing [list $::env(CTS_TRUNK_LAYERS) *2]
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The repeaters are legalised now and then kept where they are and as they are.
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
foreach buffer $trunk_cells {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
foreach net [lrange $trunk_nets 0 end-1] {
  $net setDoNotTouch 1
}

# Clock gates at the leaves
# A gate of the netlist drives up to 577 registers across a wide area, and a
# tree behind it took two nanoseconds. Each gate is copied instead, once for
# every cluster of up to CTS_GATE_SINKS registers within CTS_GATE_SPAN, and
# the copy stands among its registers and drives them itself, as a leaf
# buffer of the tree would. A copy drives at most eight registers, which keeps
# its edge within the clock pins' slew limit.

# Centre of a pin's shapes
proc cts_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {x y item} triples at the median of the longer side until each group
# holds at most size items within span on either side
proc cts_split {points size span} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $size && max($width, $height) <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cts_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [cts_split [lrange $sorted $half end] $size $span]]
}

set gate_nets {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::kit_clock_cells && $master ni $::kit_clock_buffers && $master ni $::kit_clock_inverters} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set output NULL
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set gated_net [$output getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [cts_pin_center $iterm] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set clusters [cts_split $loads $::env(CTS_GATE_SINKS) [expr {round($::env(CTS_GATE_SPAN) * $dbu)}]]
  set copy 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    if {$copy == 0} {
      set inst $gate
      set net $gated_net
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
      foreach {pin input_net} $inputs {
        if {$pin ne "SCE"} {
          [$inst findITerm $pin] connect $input_net
        }
      }

      # The test enable comes from the scan_en net of the first register of
      # the cluster, a leaf of the scan_en tree close by, so that the leaf
      # that fed the original gate does not take every copy.
      set enable_net [dict get $inputs SCE]
      set first_enable [[[lindex $cluster 0 2] getInst] findITerm SCE]
      if {$first_enable ne "NULL" && [$first_enable getNet] ne "NULL"} {
        set enable_net [$first_enable getNet]
      }
      set kept [$enable_net isDoNotTouch]
      $enable_net setDoNotTouch 0
      [$inst findITerm SCE] connect $enable_net
      $enable_net setDoNotTouch $kept
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
      $net setSigType CLOCK
      [$inst findITerm [[$output getMTerm] getName]] connect $net
      foreach load $cluster {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend gate_nets [$net getName]
    incr copy
  }
}
global_connect
puts "cts: [llength $gates] clock gates, [llength $gate_nets] after copies at the leaves"

# Trees
# The clk_rpt tree is built first. The builder then starts from the tap and
# counts the delay of each gate as it balances; the gated nets themselves get
# no tree, since they are not listed.
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
set port_nets {}
foreach port $::env(CTS_PORT_CLOCKS) {
  lappend port_nets [[[$block findBTerm $port] getNet] getName]
}
set tree_options [list -buf_list [concat $::kit_clock_buffers $::kit_clock_inverters] \
  -root_buf $::kit_clock_root -max_skew $::env(CTS_MAX_SKEW)]

# The builder sizes its cells among all buffers unless the others are barred.
set other_buffers {}
foreach buffer $::kit_buffers {
  if {$buffer ni $::kit_clock_cells} {
    lappend other_buffers $buffer
  }
}
set_dont_use $other_buffers
clock_tree_synthesis -clk_nets $port_nets {*}$tree_options
clock_tree_synthesis -clk_nets [list [$tap_net getName]] {*}$tree_options
unset_dont_use $other_buffers
report_cts -out_file $::env(REPORTS)/cts_builder.rpt

# The builder puts its root buffer beside the last trunk repeater, which then
# adds nothing but its own 0.4 ns. The root takes its place on the trunk.
set last_repeater [lindex $trunk_cells end]
set tap_loads {}
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tap_loads $iterm
  }
}
if {[llength $tap_loads] == 1 && [[[[lindex $tap_loads 0] getInst] getMaster] getName] in $::kit_clock_buffers} {
  set feed [[$last_repeater findITerm A] getNet]
  set root [[lindex $tap_loads 0] getInst]
  set last_name [$last_repeater getName]
  $feed setDoNotTouch 0
  $last_repeater setDoNotTouch 0
  odb::dbInst_destroy $last_repeater
  odb::dbNet_destroy $tap_net
  [$root findITerm A] connect $feed
  $feed setDoNotTouch 1
  set trunk_cells [lreplace $trunk_cells end end $root]
  puts "cts: the tree's root [$root getName] replaces $last_name on the trunk"
}

# A clock of ten registers or fewer can be left on its port: it gets one buffer.
foreach port $::env(CTS_PORT_CLOCKS) {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -net [$net getName] -buffer_cell $::kit_clock_root \
      -buffer_name ${port}_root -net_name ${port}_root
    puts "cts: $port had no tree and got a root buffer"
  }
}

set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement

# Repair on the tree
read_constraints_on_tree
estimate_parasitics -placement
report_stage cts_tree

# scan_en tree
# scan_en is constant in both modes, so repairs see no edge on its tree and
# leave its slews alone, while sign-off holds its pins to the slew limit all
# the same: 12,387 pins were over it. The tree is repaired once with the case
# analysis lifted, and free of its dont_touch, together with the other nets.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  set net [lindex $enable_nets $index]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::kit_buffers} {
      $inst setDoNotTouch 0
      lappend enable_nets [[$inst findITerm X] getNet]
    }
  }
}
foreach mode $::env(MODES) {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design
read_constraints_on_tree
puts "cts: scan_en tree of [llength $enable_nets] nets repaired without its case analysis"
repair_timing -setup -setup_margin $::kit_setup_margin(cts) -skip_pin_swap -skip_gate_cloning
kit_repair_hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap

set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

check_clock_cells [concat $trunk_port $::env(CTS_PORT_CLOCKS)]

# Reports
estimate_parasitics -placement
report_stage cts
report_clock_tree cts
report_design_area

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
write_verilog $::env(RESULTS)/cts.v
