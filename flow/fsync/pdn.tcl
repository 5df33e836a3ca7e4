# Power grid of fsync

add_global_connection -net $::env(POWER_NET) -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power $::env(POWER_NET) -ground $::env(GROUND_NET)

# Standard cells
# The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) \
  -pitch $::env(PDN_MET4_PITCH) -offset $::env(PDN_MET4_OFFSET)
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) \
  -pitch $::env(PDN_MET5_PITCH) -offset $::env(PDN_MET5_OFFSET)
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# The core's met4 straps stop at the halo, and the met5 straps that cross a
# macro land on its met4 supply rails.
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
