# Hand-off views of a routed block, in the step that VIEW_STEP names

set step $::env(VIEW_STEP)
read_db $::env(VIEWS_DB)
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design $::env(DESIGN)
set out $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
file mkdir $out $check_dir

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

if {$step eq "netlist"} {
  # Physical-only cells
  # Taps, fill, decap and antenna diodes carry no logic, so the netlist for
  # simulation and top-level timing leaves them out.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      dict incr physical [$master getName]
    }
  }
  write_verilog -remove_cells [dict keys $physical] $out/$design.v
  write_verilog $out/${design}_physical.v
  write_verilog -include_pwr_gnd $out/${design}_lvs.v
  set cells [llength [$block getInsts]]
  set removed [tcl::mathop::+ {*}[dict values $physical]]
  puts "views: netlist $design.v with [expr {$cells - $removed}] cells"
  puts "views: netlists ${design}_physical.v and ${design}_lvs.v with $cells cells"
  dict for {name count} $physical {
    puts "views: physical-only $name $count"
  }

  # Scan chains
  # A chain runs from its scan_in port to the SCD pin of its first flop, from
  # each flop's Q to the next SCD, and from the last Q to its scan_out port.
  # Repair has put buffers, inverters and delay cells along the way, so every
  # cell with one input and one output is passed, and inversions are counted.
  set ::env(SDC_MODE) shift
  read_sdc $::env(SDC_FILE)
  proc chain_next {net end} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
      lassign [lindex $nets 0] net inverted
      set nets [lrange $nets 1 end]
      foreach port [$net getBTerms] {
        if {[$port getName] eq $end} {
          lappend found [list port [$port getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst $inverted]
          continue
        }
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          set flip [string match *inv* [[$inst getMaster] getName]]
          lappend nets [list [[lindex $outputs 0] getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
    return $found
  }

  set falling_flops {}
  foreach register [all_registers -fall_clock [all_clocks] -edge_triggered] {
    dict set falling_flops [get_full_name $register] 1
  }
  set chains [open $check_dir/scan_chains.txt w]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops 0
    set falling 0
    set inversions 0
    set clocks {}
    while 1 {
      set next [chain_next $net "scan_out\[$index\]"]
      if {[llength $next] != 1} {
        error "scan chain $index: [llength $next] successors after $flops flops: $next"
      }
      lassign [lindex $next 0] kind item inverted
      incr inversions $inverted
      if {$kind eq "port"} {
        break
      }
      incr flops
      if {[dict exists $falling_flops [$item getName]]} {
        incr falling
      }
      set clock_pin [$item findITerm CLK]
      if {$clock_pin eq "NULL"} {
        set clock_pin [$item findITerm CLK_N]
      }
      foreach clock [get_property [get_pins [$item getName]/[[$clock_pin getMTerm] getName]] clocks] {
        dict set clocks [get_name $clock] 1
      }
      set net [[$item findITerm Q] getNet]
    }
    set line [format "scan_chain %d scan_in\[%d\] %s %s flops %d falling %d inverting_links %d" \
      $index $index $item [join [dict keys $clocks] ,] $flops $falling $inversions]
    puts $chains $line
    puts "views: $line"
  }
  close $chains

  # Wrapper for timing the Liberty model in place of the block
  set buses {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![dict exists $buses $name] || $bit > [lindex [dict get $buses $name] 1]} {
      dict set buses $name [list [string tolower [$port getIoType]] $bit]
    }
  }
  set file [open $check_dir/model_wrapper.v w]
  puts $file "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name shape} $buses {
    lassign $shape direction top
    if {$top >= 0} {
      puts $file "  $direction \[$top:0\] $name;"
    } else {
      puts $file "  $direction $name;"
    }
  }
  puts $file "  $design u_$design ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file

} elseif {$step eq "abstract"} {
  # Abstract
  # Every layer that the block uses is closed over the whole die. The met5
  # straps are the supply pins, so met5 is opened again along each strap from
  # edge to edge, where the top's own met5 can join it.
  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

  set straps {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lappend straps [list [microns [$box yMin]] [microns [$box yMax]] $layer]
      }
    }
  }
  set supply_layers [lsort -unique [lmap strap $straps {lindex $strap 2}]]
  if {[llength $supply_layers] != 1} {
    error "supply pins on [llength $supply_layers] layers ($supply_layers), expected one"
  }
  set supply_layer [lindex $supply_layers 0]
  set open_rows {}
  set bottom 0.0
  foreach strap [concat [lsort -real -index 0 $straps] [list [list $height $height]]] {
    lassign $strap low high
    if {$low > $bottom} {
      lappend open_rows [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $low]
    }
    set bottom [expr {max($bottom, $high)}]
  }

  set file [open $lef]
  set text [read $file]
  close $file
  set obstructions [string first "\n  OBS\n" $text]
  if {$obstructions < 0 || ![regexp -indices -start $obstructions \
      "\n    LAYER $supply_layer ;\n\\s*RECT\\s+0 0 (\\S+) (\\S+) ;\n" $text whole right top]
      || [string range $text {*}$right] != $width || [string range $text {*}$top] != $height} {
    error "no obstruction of the whole die on $supply_layer in $lef"
  }
  set text [string replace $text {*}$whole "\n    LAYER $supply_layer ;\n[join $open_rows \n]\n"]
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "views: abstract $design.lef, $supply_layer closed but for [llength $straps] supply straps"

  # Layout figures for the abstract check
  set file [open $check_dir/layout.txt w]
  puts $file "outline [box_microns [$block getDieArea]]"
  foreach port [$block getBTerms] {
    set use [string tolower [$port getSigType]]
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $file [join [list pin [$port getName] [string tolower [$port getIoType]] $use \
          [[$box getTechLayer] getName] {*}[box_microns $box]]]
      }
    }
  }
  # Layers in use, the signal range and the grid's
  set used {}
  set signal_layers 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
      set signal_layers 1
    }
    if {$signal_layers} {
      dict set used [$layer getName] 1
    }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
      set signal_layers 0
    }
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne "NULL"} {
          dict set used [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  puts $file "used [lsort [dict keys $used]]"

  # SRAMs, which bound the west end of the south edge
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $file "macro [$inst getName] [box_microns [$inst getBBox]]"
    }
  }
  close $file

} elseif {$step eq "parasitics"} {
  # The router's own extraction reads about 10% more capacitance than
  # sign-off's, so the routed DEF is extracted in a plain OpenROAD session
  # with the flow platform's LEFs, as sign-off does.
  set def [file rootname $::env(VIEWS_DB)].def
  if {![file isfile $def]} {
    error "views: no DEF $def beside the database"
  }
  set totals [open $check_dir/parasitics.txt w]
  foreach corner [list $::env(SETUP_CORNER) $::env(HOLD_CORNER)] {
    set rc [lindex [dict get $::kit_corner_views $corner] 1]
    set spef $out/${design}_$corner.spef
    set ::env(EXTRACT_TECH_LEF) $::env(CHECK_TECH_LEF)
    set ::env(EXTRACT_CELL_LEF) $::env(CHECK_CELL_LEF)
    set ::env(EXTRACT_MACRO_LEF) $::kit_sram_lef
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES) [format $::env(EXTRACTION_RULES) $rc]
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    exec openroad -exit -no_init scripts/extract_spef.tcl >& $check_dir/extract_$corner.log
    if {![file isfile $spef]} {
      error "views: extraction of $corner wrote no SPEF, see $check_dir/extract_$corner.log"
    }

    # Total net capacitance, to hold against sign-off's own extraction
    set nets 0
    set total 0.0
    set file [open $spef]
    while {[gets $file line] >= 0} {
      if {[string match {[*]C_UNIT *} $line] && [lrange $line 1 2] ne {1 PF}} {
        error "$spef: capacitance in [lrange $line 1 2], not 1 PF"
      }
      if {[string match {[*]D_NET *} $line]} {
        incr nets
        set total [expr {$total + [lindex $line 2]}]
      }
    }
    close $file
    set line [format "parasitics %s %s rules, %d nets, %.1f pF" $corner $rc $nets $total]
    puts $totals $line
    puts "views: $line"
  }
  close $totals

} elseif {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  if {$::kit_corners ne [list $corner]} {
    error "the $corner model needs that corner alone, not $::kit_corners"
  }
  read_spef $out/${design}_$corner.spef

  # Constraints without port drivers
  # A driving cell on the clock ports would be counted into every arc of the
  # model, and the top's own drivers would then be counted twice.
  set file [open $::env(SDC_FILE)]
  set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\s}]
  close $file
  set model_sdc $check_dir/model_$corner.sdc
  set file [open $model_sdc w]
  puts $file [join $lines "\n"]
  close $file
  set ::clock_tree_built 1
  set ::env(SDC_MODE) func
  read_sdc $model_sdc

  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
  puts "views: timing model ${design}_$corner.lib"
}
