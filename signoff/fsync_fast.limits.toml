# Skarn-FSYNC sign-off limits of the 16 Msym/s grade (one transform per cycle), from the specification
kind = "block"
kit = "sky130hd"

# ceiling: twice the corrected size of 45,400 cells at one transform per cycle
cells = 91000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power assumed for the static IR drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# symbol clock
[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

# report clock, asynchronous to the symbol clock
[[timing.clock]]
name = "clk_rpt"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# symbols from timing recovery
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# symbols and seed to the carrier loop
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "seed_*"
modes = ["func"]
output_ns = [0.0, 5.6]

# report to the control processor
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every port in scan shift, at the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# throughput: one lag every five cycles, 16 Msym/s at 80 MHz
[[goal]]
figure = "bench_cycles_per_lag"
max = 5.0

# outline at 46% starting utilization, 2:1, held at release 1.1's (3,496.46 x 1,748.96 um)
[[goal]]
figure = "die_area_um2"
max = 6115200

# power on the sign-off workload at tt, SRAMs at their Liberty power plus the assumed 5 mW each
# (130.82 mW at release 1.1)
[[goal]]
figure = "power_mw"
max = 112.0
