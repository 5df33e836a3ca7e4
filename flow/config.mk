# Layout flow settings, by stage

DESIGN = fsync
PLATFORM = sky130hd
THREADS = 8

# floorplan
SITE = unithd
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
SCAN_CHAINS_SYM = 8
SCAN_CHAINS_RPT = 1
SCAN_BAND = 60
SCAN_EN_FANOUT = 24
SCAN_EN_BUFFER = sky130_fd_sc_hd__buf_4
SCAN_EN_TRUNK_BUFFER = sky130_fd_sc_hd__buf_16
SCAN_OUT_BUFFER = sky130_fd_sc_hd__buf_2

# place
KIT_CORNERS = ss
MODES = func shift
PLACE_DENSITY = 0.60
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
MACRO_ORIENTATIONS = R0 MX
REPORT_PATHS = 5
