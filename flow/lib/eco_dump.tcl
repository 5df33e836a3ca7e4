# Connectivity of a netlist or a database, one line per instance and pin, for the netlist comparison
# of a functional ECO. ECO_DUMP_DB names a database, else ECO_DUMP_NETLIST a netlist to link.

if {[info exists ::env(ECO_DUMP_DB)] && $::env(ECO_DUMP_DB) ne ""} {
  read_db $::env(ECO_DUMP_DB)
} else {
  source $::env(KIT_DIR)/kit_values.tcl
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  read_lef $kit_sram_lef
  read_liberty $kit_slow_lib
  read_liberty $kit_sram_lib
  read_verilog $::env(ECO_DUMP_NETLIST)
  link_design $::env(ECO_DUMP_TOP)
}

set block [ord::get_db_block]
set file [open $::env(ECO_DUMP_OUT) w]

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $file [join [list B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}

# Nets that are not plain signals
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    puts $file [join [list N [$net getName] [$net getSigType]] \t]
  }
}

# Instances and their pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $file [join [list I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$inst getOrient]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file [join [list P [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
  }
}
close $file
puts "eco_dump: wrote $::env(ECO_DUMP_OUT)"
