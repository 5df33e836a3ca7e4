# Skarn-FSYNC constraints, modes func and shift

# Mode
# The mode comes from the sign-off, from the mode that reads this file (read_sdc -mode) or from SDC_MODE.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info commands ::sta::cmd_mode_name] ne "" && [::sta::cmd_mode_name] in {func shift}} {
  set mode [::sta::cmd_mode_name]
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# Periods and port budgets by mode, in ns
if {$mode eq "func"} {
  set sym_period 12.5
  set rpt_period 20.0
  set test_level 0
  set symbol_input_budget 5.0
  set symbol_output_budget 5.6
  set report_budget 9.0
} elseif {$mode eq "shift"} {
  set sym_period 50.0
  set rpt_period 50.0
  set test_level 1
  set symbol_input_budget 10.0
  set symbol_output_budget 10.0
  set report_budget 10.0
} else {
  error "fsync.sdc: unknown mode '$mode'"
}
set tester_budget 10.0

# Clocks
create_clock -name clk_sym -period $sym_period [get_ports clk_sym]
create_clock -name clk_rpt -period $rpt_period [get_ports clk_rpt]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_en and test_mode are static within a mode: low in func, high in shift.
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# A budget counts from the mean clock arrival at the registers. Hold is checked from 0 ns.
source /opt/signoff/sdc.tcl
set sym_clock [at_mean_arrival clk_sym]
set rpt_clock [at_mean_arrival clk_rpt]

proc input_budget {clock budget ports} {
  set_input_delay {*}$clock -max $budget $ports
  set_input_delay {*}$clock -min 0.0 $ports
}

proc output_budget {clock budget ports} {
  set_output_delay {*}$clock -max $budget $ports
  set_output_delay {*}$clock -min 0.0 $ports
}

# clk_sym: symbol input from timing recovery
input_budget $sym_clock $symbol_input_budget [get_ports -filter "direction == input" in_*]
output_budget $sym_clock $symbol_input_budget [get_ports in_ready]

# clk_sym: symbol output and seed to the carrier loop
input_budget $sym_clock $symbol_output_budget [get_ports out_ready]
output_budget $sym_clock $symbol_output_budget [get_ports -filter "direction == output" {out_* seed_*}]

# clk_sym: scan chains 0 to 7
input_budget $sym_clock $tester_budget [get_ports [lmap bit {0 1 2 3 4 5 6 7} {string cat scan_in\[ $bit \]}]]
output_budget $sym_clock $tester_budget [get_ports [lmap bit {0 1 2 3 4 5 6 7} {string cat scan_out\[ $bit \]}]]

# clk_rpt: report to the control processor
input_budget $rpt_clock $report_budget [get_ports rpt_ready]
output_budget $rpt_clock $report_budget [get_ports {rpt_valid rpt_data*}]

# clk_rpt: scan chain 8
input_budget $rpt_clock $tester_budget [get_ports {scan_in[8]}]
output_budget $rpt_clock $tester_budget [get_ports {scan_out[8]}]

# Scan ports in func
# Their setup checks are dropped in func and hold stays. make check-scan-ports
# shows on the netlist that these ports reach nothing but the chains.
if {$mode eq "func"} {
  # scan_en is low in func, so scan_in reaches only the first flops' scan data pins, which no register takes
  set_false_path -setup -from [get_ports scan_in*]
  # scan_out shows only the last flop of each chain, which nobody reads in func
  set_false_path -setup -to [get_ports scan_out*]
}

# Resets
if {$mode eq "func"} {
  # Both resets are asserted asynchronously and released through a two-stage synchronizer of their own
  # clock, so each pin is bounded to one period of that clock and has no hold check.
  set_max_delay -ignore_clock_latency $sym_period -from [get_ports rst_sym_n]
  set_false_path -hold -from [get_ports rst_sym_n]
  set_max_delay -ignore_clock_latency $rpt_period -from [get_ports rst_rpt_n]
  set_false_path -hold -from [get_ports rst_rpt_n]
} else {
  # test_mode passes the pins straight to the registers, and the tester drives them with the clocks.
  input_budget $sym_clock $tester_budget [get_ports rst_sym_n]
  input_budget $rpt_clock $tester_budget [get_ports rst_rpt_n]
}

# Report crossing between clk_sym and clk_rpt
# The clocks are asynchronous. The request and acknowledge cross through two-flop synchronizers and the
# report word is held until the request has been seen, so every path between the clocks is bounded to one
# symbol period, which keeps the word's bits within one sampling edge, and has no hold check.
set_max_delay -ignore_clock_latency $sym_period -from [get_clocks clk_sym] -to [get_clocks clk_rpt]
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_rpt]
set_max_delay -ignore_clock_latency $sym_period -from [get_clocks clk_rpt] -to [get_clocks clk_sym]
set_false_path -hold -from [get_clocks clk_rpt] -to [get_clocks clk_sym]

# Transition limit
# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell meets, and gives its other inputs
# 0.5 ns. The whole design is held to that 0.5 ns instead, address and mask pins included.
set_max_transition 0.5 [current_design]

# Derates
# The SRAM has a typical view only, so it gets twice the cells' derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
