# Layout flow settings, by stage

DESIGN = fsync
DESIGN_JSON = design.json
SYN_DIR = build/syn
PLATFORM = sky130hd
THREADS = 12

# floorplan
# The outline is the released one, sized at the first RTL freeze to 46% of the
# core for the cells and macros of that netlist at 2:1. The floorplan check
# holds the starting utilization of each new netlist within 0.5 of 46%.
SITE = unithd
DIE_WIDTH = 3446.78
DIE_HEIGHT = 1724.48
CORE_UTILIZATION = 46
DIE_ASPECT = 2
CORE_MARGIN = 5
MACRO_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
# room for the port-1 ties and the taps between each SRAM row and the die edge
MACRO_ROW_GAP = 40
# a port-0 edge 0.8 um above a line of the 6.9 um global-routing grid routed cleanly
MACRO_PIN_EDGE_STEP = 6.9
MACRO_PIN_EDGE_OFFSET = 0.8
MACRO_HALO = 10
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14
PIN_HOR_LAYER = met3
PIN_VER_LAYER = met2

# grid
POWER_NET = vccd1
GROUND_NET = vssd1
PDN_RAIL_WIDTH = 0.48
PDN_MET4_WIDTH = 1.6
PDN_MET4_PITCH = 27.14
PDN_MET4_OFFSET = 13.57
PDN_MET5_WIDTH = 1.6
PDN_MET5_PITCH = 27.2
PDN_MET5_OFFSET = 13.6

# scan
# chains by clock port, in the order of the scan_in bits
SCAN_CHAINS = clk_sym 8 clk_rpt 1
SCAN_BAND = 60
SCAN_EN_FANOUT = 24
SCAN_EN_BUFFER = sky130_fd_sc_hd__buf_4
SCAN_EN_TRUNK_BUFFER = sky130_fd_sc_hd__buf_16
SCAN_OUT_BUFFER = sky130_fd_sc_hd__buf_2
# inputs that the placer leaves unbuffered
PORT_BUFFER = sky130_fd_sc_hd__buf_4

# place
KIT_CORNERS = ss
MODES = func shift
PLACE_DENSITY = 0.60
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
MACRO_ORIENTATIONS = R0 MX
REPORT_PATHS = 5

# Timing from the clock tree on: setup at ss, hold at ff
SETUP_CORNER = ss
HOLD_CORNER = ff
HOLD_MARGIN = 0.1

# clock tree
# The clk_sym trunk runs from its pin to the channel's centre in three
# segments of about 820 um on double-width met3 and met4, each driven by a
# clkinv_16, with a clkinv_16 at the pin as well, so that the number of
# inversions is even. The tree builder starts there. Release 1.1 had two
# segments of about 1.2 mm and a clkbuf_16 at the pin. In the first layout
# of the gated netlist of fsync the router led the east segment partly
# through met2 and met1 at default width (1.74 kOhm against 0.97 at release
# 1.1), and the last repeater's input slew reached 0.567 ns against the
# 0.5 ns limit. Keeping other nets off a corridor along the trunk at global
# routing did not change that route. A third segment shortens each wire by a
# third, so that such a route stays within the limit, and at the clock stage
# of the gated netlists it reached the tree's first level 0.05 ns sooner
# (1.130 ns against 1.182 in fsync, 1.190 against 1.242 in fsync_fast, the
# own clock check on placement-estimated wires), since the wire delay grows
# with the square of a segment's length. The inverter at the pin loads
# clk_sym with 38 fF where the clkbuf_16 loaded it with 7.5 fF; four
# segments behind a clkbuf_16 kept that load but reached the tree 0.15 ns
# later than three (1.282 ns in fsync, 1.337 ns in fsync_fast). Earlier choices, at the clock stage
# of the ungated netlist with two cycles per transform: three segments of
# inverters 3.74 ns, two 3.70 ns; a spine to two sub-roots along the channel
# 3.91 ns; tap trees of clock inverters alone 4.13 ns (0.05 ns better at one
# cycle per transform, so the choice follows the netlist). Leaf copies of the
# clock gates drive at most six registers within 60 um: 3.51 ns, against
# 3.70 ns with eight within 80 um and 3.56 ns with four within 50 um.
# The tree builder aims at a slew of 0.2 ns. With its default aim, the first
# layout of the gated netlist of fsync_fast reached its latest sink at
# 4.063 ns at sign-off, over the 3.8 ns limit, with 342 tree buffers. On
# that netlist's placement the clock stage's latest sink was 3.922 ns with
# the default aim, 3.500 ns at 0.15 ns (747 buffers, more clock power),
# 3.474 ns at 0.2 ns (305) and 3.613 ns at 0.25 ns (274); in fsync 0.2 ns
# gave 3.371 ns against 3.435 ns.
CTS_TRUNK_CLOCK = clk_sym
CTS_TRUNK_INVERTER = sky130_fd_sc_hd__clkinv_16
CTS_TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
CTS_TRUNK_SPACING = 900
CTS_TRUNK_LAYERS = met3:met4
CTS_SPINE_LEVELS = 0
CTS_PORT_CLOCKS = clk_rpt
CTS_MAX_SKEW = 0.3
CTS_MAX_SLEW = 0.2
CTS_TREE_CELLS = all
CTS_GATE_SINKS = 6
CTS_GATE_SPAN = 60

# route
CLOCK_ROUTING_LAYERS = met3-met4
GRT_LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1
ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN = 30
DROUTE_END_ITER = 64
FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
EXTRACTION_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre

# eco
# The ECO repairs every gate pin within 10% of an antenna limit by the
# router's check, since sign-off read ratios up to 6% higher, and checks the
# new wires up to three times.
ECO_ANTENNA_MARGIN = 10
ECO_ANTENNA_ROUNDS = 3
ECO_PIN_BUFFER = sky130_fd_sc_hd__buf_4
# Each diode_2 raised the allowed met4 side-area ratio of its net by 174 to
# 178 in the ECO's checks; a gate that one diode did not mend gets one diode
# for every 150 of its excess, and one to spare.
ECO_DIODE_GAIN = 150
# The ECO's antenna check and the own checks' extraction read the flow
# platform's LEFs, as sign-off does. With the kit's own LEFs the antenna check
# found 1 of the 22 nets that sign-off found on the same layout.
CHECK_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CHECK_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# gds
# KLayout's Python, and the technology file with the DEF layer map of the
# sky130hd platform
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_HOME ?= /opt/orfs/flow
GDS_TECH = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
