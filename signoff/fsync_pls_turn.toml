include = "signoff/fsync.limits.toml"
design = "build/pls_turn/src/design.json"

# The PLS turn on release 1.2.1's routed fsync, by the ECO of eco/pls_turn
patience = 3

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_macro.v"]

[files]
synth = "build/pls_turn/syn/fsync.v"
def = "build/pls_turn/fsync/final.def"
gds = "build/pls_turn/fsync/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fsync.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsync.sdc"]

# Scan ports in func
# The specification budgets the scan ports in shift alone. In func the SDC drops their setup checks
# (scan_in reaches only the first flops' scan data pins, and scan_out only shows chain ends, which
# make check-scan-ports shows on the netlist) and keeps their hold checks; the budget below is the
# tester's budget of the shift mode, which the SDC's input and output delays in func still carry.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM pins
[[timing.macro_pin]]
name = ["*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "the SRAM view limits address and mask pins to 0.04 ns, which no cell meets; the SDC holds them to 0.5 ns"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_sym_n", "rst_rpt_n"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_report.request", "u_report.acknowledge"]
reason = "four-phase request and acknowledge of the report, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_report.crossing"]
reason = "the report word is loaded before the request rises and held until the acknowledge returns; rpt_data takes it on the synchronized request"

# The ECO against the routed database of release 1.2.1, as make rebuilds it
[frozen]
start = "build/fsync/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO keeps the block's outline, ports and pins for the top; placement and the clock tree change where the new cells join them, which the goals below bound"

# Size of the ECO, bounded before its first layout from the netlist edits: 329 (fsync) and 338
# (fsync_fast) cells and registers added and 338 and 333 cells removed by the patch, and up to
# some 150 repair buffers, hold buffers and diodes on their nets in the closing round. The
# patch stage locks every cell of the start while it legalises its own, and a trial ECO of one
# register and two gates on the same database moved none in the closing round either, so a
# move at all is there only for the closing round's legalisation of repair cells. Each new or
# reconnected net is routed again, and the router may take a few neighbours with it.
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 1500
