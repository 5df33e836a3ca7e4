# Scan ports reach only the chains: the proof behind the func-mode false paths on scan_in and scan_out

source [file join [file dirname [info script]] check_session.tcl]

# Buffers, inverters and delay cells pass a chain's data on. bufinv is an
# inverter too: timing repair put one on the path to scan_out[8].
set passing_pattern {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}

proc scan_passing {inst} {
  return [regexp $::passing_pattern [[$inst getMaster] getName]]
}
puts "scan_ports: [file tail $check_database]"

proc scan_port {object} {
  return [expr {[$object getTypeName] eq "dbBTerm"}]
}

proc scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# Loads of a net, through buffers and delay cells
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        # antenna diodes load a net but take nothing from it
        continue
      }
      if {[scan_passing $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [[lindex $nets $index] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

# Driver of a net, back through buffers and delay cells
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![scan_passing $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

set chains 0
set stray {}
foreach bterm [$check_block getBTerms] {
  set name [$bterm getName]
  if {[string match {scan_in*} $name]} {
    set loads [scan_loads [$bterm getNet]]
    if {[llength $loads] == 0} {
      lappend stray "$name drives nothing"
    }
    foreach load $loads {
      if {[scan_port $load] || [[$load getMTerm] getName] ne "SCD" || ![scan_flop [$load getInst]]} {
        lappend stray "$name reaches [expr {[scan_port $load] ? [$load getName] : "[[$load getInst] getName]/[[$load getMTerm] getName]"}]"
      }
    }
    incr chains
  } elseif {[string match {scan_out*} $name]} {
    set source [scan_source [$bterm getNet]]
    if {$source eq "NULL" || [scan_port $source]} {
      lappend stray "$name has no flop behind it"
      continue
    }
    set flop [$source getInst]
    if {![scan_flop $flop] || [[$source getMTerm] getName] ne "Q"} {
      lappend stray "$name is driven by [$flop getName]/[[$source getMTerm] getName]"
      continue
    }
    foreach load [scan_loads [$source getNet]] {
      if {![scan_port $load] && [[$load getMTerm] getName] eq "SCD"} {
        lappend stray "$name comes from [$flop getName], which is not the end of its chain"
      }
    }
  }
}
foreach line $stray {
  puts "scan_ports: $line"
}
if {$chains == 0} {
  check_fail "no scan_in ports"
}
set verdict [expr {[llength $stray] == 0 ? "PASS" : "FAIL"}]
puts "scan_ports: $chains chains, [llength $stray] stray connections, $verdict"
set file [open $check_out/scan_ports.txt w]
puts $file "scan_ports [llength $stray] 0 $verdict"
close $file
