# Synthesis of fsync at the slow corner, run by gatesyn from tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
source $::env(KIT_DIR)/kit_values.tcl
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out

# Libraries
# The macro's view goes last, so that the cells' Liberty sets the units.
read_liberty $kit_slow_lib
read_liberty $kit_sram_lib
set_dont_use [concat $kit_dont_use $kit_hold_cells]

# Wires
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $kit_sram_lef
foreach layer {met1 met2 met3 met4 met5} {
  lassign $kit_layer_rc(max,$layer) resistance capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -layers {met2 met3}

# Setup margin of synthesis
# Paths between registers are built 5% longer than the constraints' derate asks, to leave placement room.
set_layout_estimate -figures {derate 0.05}

# Design
read_rtl -top $top {*}$::env(SYNTH_RTL)
set_reset_inputs {*}$::env(SYNTH_RESETS)

# Units stay modules, for their cell counts
set_keep_hierarchy {*}$::env(SYNTH_UNITS)

# Registers stay as written, each with the polarity of the RTL, so that the netlist pairs register by
# register with the RTL in the equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints of the functional mode
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also where the enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

synthesize -stages $out/stages

# Results
write_netlist -flat -paths $out/$top.v
write_netlist $out/${top}_units.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/design_rules.txt
report_self_check > $out/self_check.txt
