# Full scan by database edits

proc scan_master_for {master} {
  if {![regexp {^(.*__)(e?df[a-z]+)_([0-9]+)$} [$master getName] -> prefix kind size]} {
    return NULL
  }
  set db [ord::get_db]
  foreach drive [list $size 1 2 4] {
    set scan [$db findMaster "${prefix}s${kind}_$drive"]
    if {$scan ne "NULL"} {
      return $scan
    }
  }
  error "no scan flop for [$master getName]"
}

proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set scan [scan_master_for [$inst getMaster]]
    if {$scan eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set new [odb::dbInst_create $block $scan $name]
    foreach {pin net} $nets {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $scan_en
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
}

proc scan_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} {
      set inputs [scan_inputs $driver]
      if {[llength $inputs] != 1} {
        return ""
      }
      set clock [lindex $inputs 0]
    }
    set net [$clock getNet]
  }
  return ""
}

# Source of a data pin through buffers and inverters: a flop, a port, a tie or other logic
proc scan_data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      return $driver
    }
    if {[string match *conb* [[$driver getMaster] getName]]} {
      return tie
    }
    set inputs [scan_inputs $driver]
    if {[llength $inputs] != 1} {
      return logic
    }
    set net [[lindex $inputs 0] getNet]
  }
  return logic
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {x y item} triples into groups of at most size, halving the longer side
proc scan_split {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [scan_split [lrange $sorted $half end] $size]]
}

proc scan_connect_output {block port net} {
  set out_net [[$block findBTerm $port] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs [scan_inputs $driver]
      if {[llength $inputs] == 1} {
        set input [lindex $inputs 0]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        scan_remove_dead_ties $old
        return
      }
      $iterm disconnect
      scan_remove_if_unused $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] [string map {[ _ ] {}} $port]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
}

proc scan_remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

proc scan_remove_dead_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    scan_remove_if_unused $inst
  }
}

proc scan_stitch_chains {} {
  set block [ord::get_db_block]

  # Flops by clock domain
  array set domain {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm CLK_N]
      set falling 1
    }
    set port [scan_clock_port $clock_pin]
    if {$port eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    set domain($inst) $port
    set edge($inst) $falling
  }

  # Synchronizer first stages
  # A flop fed from another domain, a port or a tie, whose only load is one
  # flop of its own domain, is followed by that flop in its chain, so that no
  # chain ends on it.
  array set follower {}
  array set followed {}
  foreach inst [array names domain] {
    set source [scan_data_source [$inst findITerm D]]
    if {[info exists domain($source)]} {
      if {$domain($source) eq $domain($inst)} {
        continue
      }
    } elseif {$source ni {port tie}} {
      continue
    }
    set q [$inst findITerm Q]
    set loads {}
    if {[$q getNet] ne "NULL"} {
      foreach iterm [[$q getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set second [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [info exists domain($second)]
        && $domain($second) eq $domain($inst) && ![info exists followed($second)]} {
      set follower($inst) $second
      set followed($second) $inst
    }
  }
  puts "scan: [array size follower] synchronizer first stages kept ahead of their second stage"

  # Chains
  # Each chain sweeps a sector around the scan pins from its far edge inwards.
  # Sectors along the edge end behind the SRAMs, so every chain ends on one of
  # the flops nearest the pins instead, to keep scan_out short in func mode.
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach {clock chains} $::env(SCAN_CHAINS) {
    incr pins $chains
  }
  for {set index 0} {$index < $pins} {incr index} {
    set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $pins}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $pins}]
  }
  set band [expr {$::env(SCAN_BAND) * [$block getDbUnitsPerMicron]}]

  set index 0
  foreach {clock chains} $::env(SCAN_CHAINS) {
    set points {}
    foreach inst [array names domain] {
      if {$domain($inst) eq $clock && ![info exists followed($inst)]} {
        lassign [scan_center $inst] x y
        set angle [expr {atan2($y - $pin_y, $x - $pin_x)}]
        set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
        lappend points [list $angle [expr {int($distance / $band)}] $edge($inst) $inst $distance]
      }
    }
    if {[llength $points] < 2 * $chains} {
      error "scan: only [llength $points] flops in $clock for $chains chains"
    }

    set candidates {}
    foreach point $points {
      lassign $point angle ring falling inst distance
      if {![info exists follower($inst)] && !$falling} {
        lappend candidates [list $distance $point]
      }
    }
    if {[llength $candidates] < $chains} {
      error "scan: too few rising-edge flops in $clock to end $chains chains"
    }
    set tails {}
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$chains - 1}]] {
      lappend tails [lindex $candidate 1]
    }
    foreach tail $tails {
      set points [lsearch -all -inline -not -exact $points $tail]
    }
    set tails [lsort -real -decreasing -index 0 $tails]
    set points [lsort -real -decreasing -index 0 $points]

    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {round(double([llength $points]) * $chain / $chains)}]
      set last [expr {round(double([llength $points]) * ($chain + 1) / $chains) - 1}]
      set sector {}
      foreach point [lrange $points $first $last] {
        lassign $point angle ring falling inst
        lappend sector [list [expr {$ring % 2 ? $angle : -$angle}] $ring [expr {1 - $falling}] $inst]
      }
      set sector [lsort -real -index 0 $sector]
      set sector [lsort -integer -decreasing -index 1 $sector]
      set members {}
      foreach point [lsort -integer -index 2 $sector] {
        set inst [lindex $point 3]
        lappend members $inst
        if {[info exists follower($inst)]} {
          lappend members $follower($inst)
        }
      }
      lappend members [lindex $tails $chain 3]

      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $members {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $q connect $net
        }
      }
      scan_connect_output $block "scan_out\[$index\]" $net
      puts "scan: chain $index in $clock, [llength $members] flops"
      incr index
    }
  }
}

# Buffer tree on scan_en, levels of at most SCAN_EN_FANOUT loads
# The tree is kept from later repairs, which otherwise string repeaters along
# its long upper nets until the deepest flop sits some 30 cells down.
proc scan_buffer_enable {} {
  set block [ord::get_db_block]
  set leaf [[ord::get_db] findMaster $::env(SCAN_EN_BUFFER)]
  set trunk [[ord::get_db] findMaster $::env(SCAN_EN_TRUNK_BUFFER)]
  set root [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [scan_center [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }

  set kept {}
  set level 0
  while {[llength $loads] > $::env(SCAN_EN_FANOUT)} {
    set next {}
    set group_index 0
    foreach group [scan_split $loads $::env(SCAN_EN_FANOUT)] {
      set name "scan_en_l${level}_$group_index"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block [expr {$level ? $trunk : $leaf}] ${name}_buffer]
      [$buffer findITerm X] connect $net
      lappend kept $net $buffer
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr group_index
    }
    puts "scan: scan_en level $level, $group_index buffers"
    set loads $next
    incr level
  }
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $root
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
}
