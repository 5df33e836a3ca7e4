# Session for the layout checks: one database at ss, func constraints, propagated clocks

set check_scripts [file dirname [file normalize [info script]]]

proc check_fail {message} {
  puts "check: FAIL $message"
  exit 1
}

# Database
set check_database $::env(CHECK_DB)
if {![file isfile $check_database]} {
  check_fail "no database $check_database"
}
if {[file extension $check_database] eq ".odb"} {
  read_db $check_database
  source $::env(KIT_TCL)
} else {
  source $::env(KIT_TCL)
  read_def $check_database
  kit_design_settings
}
set check_block [ord::get_db_block]
set check_dbu [$check_block getDbUnitsPerMicron]
set_thread_count $::env(CHECK_THREADS)
set check_out $::env(CHECK_OUT)
file mkdir $check_out

# Constraints
# Once the tree is built, the port budgets count from the registers' mean
# clock arrival, which the constraints measure only when told so.
set ::env(SDC_MODE) func
if {[$check_block findInst clk_sym_trunk_0] ne "NULL"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Signal and clock nets that carry wires
proc check_routed_nets {} {
  set nets {}
  foreach net [$::check_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Extracted parasitics
# CHECK_SPEF can name a file from sign-off. Without it the database is
# extracted here as sign-off does for ss, with the kit's max-corner rules and
# the layer resistances of the technology LEF. The set-up's set_layer_rc has
# written its own values into the database, so the LEF's are put back first.
proc check_read_extraction {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
    if {![file isfile $spef]} {
      check_fail "no parasitics $spef"
    }
  } else {
    # The router's own extraction reads about 10% more capacitance than
    # sign-off's, so the routed DEF beside the database is extracted in a
    # plain OpenROAD session with the flow platform's LEFs, as sign-off does.
    set spef $::check_out/extracted.spef
    set def [file rootname $::check_database].def
    if {![file isfile $def]} {
      check_fail "no DEF $def beside the database"
    }
    set ::env(EXTRACT_TECH_LEF) $::env(CHECK_TECH_LEF)
    set ::env(EXTRACT_CELL_LEF) $::env(CHECK_CELL_LEF)
    set ::env(EXTRACT_MACRO_LEF) $::kit_sram_lef
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES) $::env(CHECK_RULES)
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    if {[catch {exec openroad -exit -no_init [file join $::check_scripts extract_spef.tcl] \
        >& $::check_out/extract.log} message] || ![file isfile $spef]} {
      check_fail "extraction of $def failed, see $::check_out/extract.log"
    }
  }
  read_spef $spef

  # Drivers without parasitics count only where their net has a load. Unused
  # SRAM outputs, tie cells and antenna loads have none.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    check_fail "no annotation count in the report on $spef"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      check_fail "unread line of the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    check_fail "[llength $missing] loaded drivers without parasitics from $spef, first [lindex $missing 0]"
  }
  return $spef
}
