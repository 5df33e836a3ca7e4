# Clock distribution of fsync, sourced by the clock-tree stage: the clk_sym
# trunk and spine, and the clock gates copied to the leaves. It leaves the
# nets that the tree builder starts from in tap_nets, and the trunk's cells
# and nets in trunk_cells and trunk_nets.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Centre of a pin's shapes
proc cts_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distribution path
# The trunk runs from the clock pin north to the channel's centre line and
# east along it to the centre of the core. There a spine of CTS_SPINE_LEVELS
# levels forks east and west along the same line, halving the span at each
# level, and ends in 2^CTS_SPINE_LEVELS sub-roots, each in the middle of an
# equal share of the core's width. Every path from the pin to a sub-root has
# the same length and the same number of repeaters. The channel lies between
# the south (MX) and the north (R0) row of SRAMs.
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
set core_width [expr {[$core xMax] - [$core xMin]}]
set centre_x [expr {[$core xMin] + $core_width / 2}]
set centre_y [expr {($channel_low + $channel_high) / 2}]
set spacing [expr {round($::env(CTS_TRUNK_SPACING) * $dbu)}]
puts [format "cts: channel %.1f to %.1f um, trunk from %s at (%.1f %.1f) to (%.1f %.1f)" \
  [expr {double($channel_low) / $dbu}] [expr {double($channel_high) / $dbu}] $trunk_port \
  [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Repeaters
# Clock inverters drive the long wires: at ss they switch in about half the
# time of a clock buffer of the same size. Every path from the pin to a
# sub-root passes the same number of repeaters, and where that number is odd
# the one at the pin is a buffer, so that the sub-roots see the pin's edge.
set repeater [[ord::get_db] findMaster $::env(CTS_TRUNK_INVERTER)]
set site_width [[$repeater getSite] getWidth]
set row_height [[$repeater getSite] getHeight]
set trunk_cells {}
set trunk_nets {}

proc cts_segments {length} {
  upvar spacing spacing
  return [expr {max(1, int(ceil(double($length) / $spacing)))}]
}

set stages [expr {1 + [cts_segments [expr {abs($centre_y - $pin_y) + abs($centre_x - $pin_x)}]]}]
set span [expr {$core_width / 2.0}]
for {set level 1} {$level <= $::env(CTS_SPINE_LEVELS)} {incr level} {
  set span [expr {$span / 2.0}]
  incr stages [cts_segments $span]
}
set pin_repeater $repeater
if {$stages % 2} {
  set pin_repeater [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
}
puts "cts: $stages repeaters from the pin to each sub-root, [$pin_repeater getName] at the pin"

# Places a repeater centred on (x, y), snapped to the rows, driven by
# input_net, and returns the net that it drives
proc cts_repeater {name x y input_net {master ""}} {
  upvar block block core core repeater repeater site_width site_width row_height row_height dbu dbu
  if {$master eq ""} {
    set master $repeater
  }
  upvar trunk_cells trunk_cells trunk_nets trunk_nets
  set x [expr {[$core xMin] + round(($x - [$master getWidth] / 2 - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net

  # Nets get names of their own, because netlist readers refuse a cell that
  # shares its name with a net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  lappend trunk_cells $buffer
  lappend trunk_nets $output_net
  puts [format "cts: repeater %s at (%.1f %.1f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return $output_net
}

# Repeaters along a path of points from input_net's driver, one at the end
# and the others evenly spread at most CTS_TRUNK_SPACING apart; returns the
# last one's net
proc cts_run {name input_net points} {
  upvar spacing spacing
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set segments [cts_segments $length]
  set net $input_net
  for {set index 1} {$index <= $segments} {incr index} {
    set left [expr {double($length) * $index / $segments}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$left <= $leg} {
        set share [expr {$leg > 0 ? $left / $leg : 0.0}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        break
      }
      set left [expr {$left - $leg}]
    }
    set net [uplevel 1 [list cts_repeater ${name}_$index $x $y $net]]
  }
  return $net
}

# Trunk, with its first repeater at the pin
set port_net [[$block findBTerm $trunk_port] getNet]
set sinks [$port_net getITerms]
set pin_net [cts_repeater ${trunk_port}_trunk_0 $pin_x $pin_y $port_net $pin_repeater]
set centre_net [cts_run ${trunk_port}_trunk $pin_net \
  [list [list $pin_x $pin_y] [list $pin_x $centre_y] [list $centre_x $centre_y]]]

# Spine
# Each level's repeaters at the fork drive both halves, and the last level's
# end repeaters are the sub-roots.
set nodes [list [list $centre_x $centre_net]]
set span [expr {$core_width / 2.0}]
for {set level 1} {$level <= $::env(CTS_SPINE_LEVELS)} {incr level} {
  set span [expr {$span / 2.0}]
  set next {}
  foreach node $nodes {
    lassign $node x net
    foreach side {west east} sign {-1 1} {
      set end_x [expr {round($x + $sign * $span)}]
      set name ${trunk_port}_spine${level}_[llength $next]
      set end_net [cts_run $name $net [list [list $x $centre_y] [list $end_x $centre_y]]]
      lappend next [list $end_x $end_net]
    }
  }
  set nodes $next
}

# Sinks by sub-root
# Each sink goes to the sub-root of its share of the core's width. The
# sub-root nets are the tap nets that the tree builder starts from.
set tap_nets {}
set share_width [expr {double($core_width) / [llength $nodes]}]
foreach node [lsort -integer -index 0 $nodes] {
  lappend tap_nets [lindex $node 1]
}

proc cts_assign_sinks {iterms} {
  upvar tap_nets tap_nets share_width share_width core core
  foreach iterm $iterms {
    lassign [cts_pin_center $iterm] x y
    set index [expr {min([llength $tap_nets] - 1, max(0, int(($x - [$core xMin]) / $share_width)))}]
    $iterm disconnect
    $iterm connect [lindex $tap_nets $index]
  }
}

cts_assign_sinks $sinks
global_connect
puts "cts: [llength $trunk_cells] repeaters, [llength $tap_nets] sub-roots"
foreach net $tap_nets {
  puts "cts: sub-root [$net getName] with [llength [$net getITerms]] pins"
}

# Double width and spacing on the trunk, whose wires run up to a millimetre
create_ndr -name clock_trunk \
  -width [list $::env(CTS_TRUNK_LAYERS) *2] -spacing [list $::env(CTS_TRUNK_LAYERS) *2]
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Rail vias under the trunk's run
# Each met4 strap joins every rail of its supply by a via stack, whose met3
# pads leave 2.39 um between rails. At double width and spacing no met3 track
# clears them: the best keeps 0.55 um where the rule asks for 0.6. The router
# then jogged to met4 between the straps (400 ohms of vias a segment) or left
# met3 for met1. We leave out the stacks of the rail along the top of the
# repeaters' row over the east run, which frees four tracks there. Stacks
# within 20 um of a repeater stay, since its current comes through them.
set rail_y [expr {[$core yMin] + (round(($centre_y - [$core yMin]) / double($row_height)) + 1) * $row_height}]
set strap_pitch [expr {round($::env(PDN_MET4_PITCH) * $dbu)}]
set run_low [expr {min($pin_x, $centre_x) - $strap_pitch}]
set run_high [expr {max($pin_x, $centre_x) + $strap_pitch}]
set keep [expr {round(20 * $dbu)}]
set band [expr {round(0.5 * $dbu)}]
set repeater_xs {}
foreach buffer $trunk_cells {
  lassign [$buffer getLocation] x y
  if {abs($y + $row_height - $rail_y) < $band} {
    lappend repeater_xs [expr {$x + [[$buffer getMaster] getWidth] / 2}]
  }
}
set removed 0
foreach net_name [list $::env(POWER_NET) $::env(GROUND_NET)] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $rail_y - $band || [$box yMax] > $rail_y + $band} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < $run_low || $x > $run_high} continue
      if {[lsearch -exact [lmap repeater_x $repeater_xs {expr {abs($x - $repeater_x) < $keep}}] 1] >= 0} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [[$box getBlockVia] getBottomLayer]
        } else {
          set via [$via getBottomLayer]
        }
        if {[$via getName] ni {met1 met2 met3}} continue
      } elseif {[[$box getTechLayer] getName] ni {met2 met3}} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts [format "cts: %d rail via shapes left out at y %.2f from x %.1f to %.1f, %d repeaters kept" \
  $removed [expr {double($rail_y) / $dbu}] [expr {double($run_low) / $dbu}] \
  [expr {double($run_high) / $dbu}] [llength $repeater_xs]]

# The repeaters are legalised now and then kept where they are and as they are.
kit_cell_padding
detailed_placement
foreach buffer $trunk_cells {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    $net setDoNotTouch 1
  }
}

# Clock gates at the leaves
# A gate of the netlist drives up to 577 registers across a wide area, and a
# tree behind it took two nanoseconds. Each gate is copied instead, once for
# every cluster of up to CTS_GATE_SINKS registers within CTS_GATE_SPAN, and
# the copy stands among its registers and drives them itself, as a leaf
# buffer of the tree would. A copy drives at most CTS_GATE_SINKS registers,
# which keeps its edge within the clock pins' slew limit.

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

# A copy takes its clock from the sub-root of its own place.
set tap_loads {}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tap_loads $iterm
    }
  }
}
cts_assign_sinks $tap_loads
global_connect
puts "cts: [llength $gates] clock gates, [llength $gate_nets] after copies at the leaves"
foreach net $tap_nets {
  puts "cts: sub-root [$net getName] with [llength [$net getITerms]] pins"
}

