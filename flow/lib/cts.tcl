# Clock-tree stage: the block's own distribution, the trees below it, and repair on the tree

read_db $::env(RESULTS)/place.odb
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/timing.tcl
file mkdir $::env(REPORTS)

set block [ord::get_db_block]

# Distribution
# The block's clock.tcl builds what it designs itself (trunks, spines, leaf
# gates) and leaves the nets that the builder starts from in tap_nets, and
# the cells and nets that must stay as placed in trunk_cells and trunk_nets.
source $::env(BLOCK_DIR)/clock.tcl
foreach name {tap_nets trunk_cells trunk_nets} {
  if {![info exists $name]} {
    error "cts: $::env(BLOCK_DIR)/clock.tcl set no $name"
  }
}

# Trees
# The trees of the plain clock ports (CTS_PORT_CLOCKS) are built first. The
# builder then starts from each tap net and counts the delay of each gate as
# it balances; nets behind gates get no tree unless the block lists them.
kit_cell_padding
detailed_placement
set port_nets {}
foreach port $::env(CTS_PORT_CLOCKS) {
  lappend port_nets [[[$block findBTerm $port] getNet] getName]
}
# CTS_TREE_CELLS = inverters keeps the tap trees to clock inverters, which
# switch faster than clock buffers at ss.
set tree_cells [concat $::kit_clock_buffers $::kit_clock_inverters]
if {[info exists ::env(CTS_TREE_CELLS)] && $::env(CTS_TREE_CELLS) eq "inverters"} {
  set tree_cells $::kit_clock_inverters
}
set tree_options [list -buf_list [concat $::kit_clock_buffers $::kit_clock_inverters] \
  -root_buf $::kit_clock_root -max_skew $::env(CTS_MAX_SKEW)]
set tap_options [list -buf_list $tree_cells -root_buf $::kit_clock_root -max_skew $::env(CTS_MAX_SKEW)]
if {[info exists ::env(CTS_MAX_SLEW)] && $::env(CTS_MAX_SLEW) ne ""} {
  lappend tap_options -max_slew $::env(CTS_MAX_SLEW)
}

# The builder sizes its cells among all buffers unless the others are barred.
set other_buffers {}
foreach buffer $::kit_buffers {
  if {$buffer ni $::kit_clock_cells} {
    lappend other_buffers $buffer
  }
}
set_dont_use $other_buffers
clock_tree_synthesis -clk_nets $port_nets {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] {*}$tap_options
unset_dont_use $other_buffers
report_cts -out_file $::env(REPORTS)/cts_builder.rpt

# The builder puts its root buffer beside each tap net's driver, where it
# adds nothing but its own delay. The driver then takes the root's loads.
set roots {}
foreach net $tap_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lappend roots $net
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ni $::kit_clock_buffers} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  set root_net [[$root findITerm X] getNet]
  set root_name [$root getName]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  puts "cts: [$net getName] drives the loads of the tree's root $root_name"
}
set tap_nets $roots

# A clock of ten registers or fewer can be left on its port: it gets one buffer.
foreach port $::env(CTS_PORT_CLOCKS) {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -net [$net getName] -buffer_cell $::kit_clock_root \
      -buffer_name ${port}_root -net_name ${port}_root
    puts "cts: $port had no tree and got a root buffer"
  }
}

kit_cell_padding
detailed_placement

# Repair on the tree
read_constraints_on_tree
estimate_parasitics -placement
report_stage cts_tree

# scan_en tree
# The scan_en tree is freed of its dont_touch, and repaired with the other
# nets and the test controls' logic (repair_test_controls).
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
repair_test_controls
puts "cts: scan_en tree of [llength $enable_nets] nets repaired without its case analysis"
estimate_parasitics -placement
report_stage cts_design

# Repair on global routes
# On the same endpoints the first global routes read up to 1.2 ns worse than
# placement's estimate, and the extraction after routing read better again.
# So the tree's repair already times global routes, with the routing stage's
# layers and capacities, and hands the next stage what it will see.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route
estimate_parasitics -global_routing
report_stage cts_routes
global_route -start_incremental
repair_timing -setup -setup_margin $::kit_setup_margin(cts) -skip_pin_swap -skip_gate_cloning
kit_repair_hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
repair_test_controls

kit_cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental

check_clock_cells [concat $::env(CTS_TRUNK_CLOCK) $::env(CTS_PORT_CLOCKS)]

# Reports
estimate_parasitics -global_routing
report_stage cts
report_clock_tree cts
report_design_area

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
write_verilog $::env(RESULTS)/cts.v
