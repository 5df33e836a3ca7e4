# Routing, in the global or the detail step that ROUTE_STEP names

set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $::env(RESULTS)/cts.odb
} else {
  read_db $::env(RESULTS)/grt.odb
}
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/timing.tcl
read_constraints_on_tree
file mkdir $::env(REPORTS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
kit_cell_padding

if {$step eq "global"} {
  # Capacity
  # The lower layers lose most, since pin access and the rails crowd them.
  foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -congestion_report_file $::env(REPORTS)/grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage grt_first

  # Repair on the global routes
  global_route -start_incremental
  repair_design
  estimate_parasitics -global_routing
  report_stage grt_design
  repair_timing -setup -setup_margin $::kit_setup_margin(global_route) -skip_pin_swap -skip_gate_cloning
  kit_repair_hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
  repair_test_controls
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/grt_congestion_repaired.rpt

  # Antennas
  # The SRAM view of the set-up gives each input pin a gate area, so nets
  # into the macros are repaired too.
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  set antennas [check_antennas -report_file $::env(REPORTS)/grt_antennas.rpt]
  puts "global_route: $antennas antenna violations after repair"

  estimate_parasitics -global_routing
  report_stage global_route
  report_design_area

  write_db $::env(RESULTS)/grt.odb
  write_def $::env(RESULTS)/grt.def
  write_verilog $::env(RESULTS)/grt.v
} else {
  # Detailed routing
  detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  puts "route: [count_router_violations $::env(REPORTS)/route_drc.rpt] router violations"

  # Fill cells
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set antennas [check_antennas -report_file $::env(REPORTS)/route_antennas.rpt]
  puts "route: $antennas antenna violations"

  # The database and DEF go out before extraction, which drops the router's
  # patches.
  write_db $::env(RESULTS)/route.odb
  write_def $::env(RESULTS)/route.def
  write_verilog $::env(RESULTS)/route.v

  # Timing on extracted wires
  read_extraction route
  report_stage detailed_route
  report_clock_tree route
  report_design_area
}
