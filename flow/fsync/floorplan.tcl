# Floorplan of fsync

source $::env(KIT_TCL)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
kit_design_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is the one released for the configuration, set in its
# settings, with the core a margin inside it on the site and row grid.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [snap [expr {$::env(DIE_WIDTH) - 2.0 * $margin_x}] $site_width]
set core_height [snap [expr {$::env(DIE_HEIGHT) - 2.0 * $margin_y}] $row_height]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
if {abs($die_width - $::env(DIE_WIDTH)) > 0.001 || abs($die_height - $::env(DIE_HEIGHT)) > 0.001} {
  error [format "floorplan: die %s x %s um is off the site grid (nearest %.2f x %.2f um)" \
    $::env(DIE_WIDTH) $::env(DIE_HEIGHT) $die_width $die_height]
}

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]

make_tracks

# SRAMs
# In name order the macros fill the columns from west to east, the north one
# of each pair in R0 and the south one in MX, so that both face the channel.
set macros {}
foreach cell [get_cells -filter "ref_name == $::env(MACRO_MASTER)"] {
  lappend macros [get_full_name $cell]
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "expected 8 instances of $::env(MACRO_MASTER), found [llength $macros]"
}
set master [[ord::get_db] findMaster $::env(MACRO_MASTER)]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

set column_gap [expr {($core_width - 4 * $macro_width) / 5.0}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$margin_x + $column_gap + $column * ($macro_width + $column_gap)}]
  lappend column_x [expr {$margin_x + [snap [expr {$x - $margin_x}] $site_width]}]
}

# The port-0 edge of each row goes to a step of the global-routing grid plus
# an offset, where routes reached the pins without overflow.
set step $::env(MACRO_PIN_EDGE_STEP)
set offset $::env(MACRO_PIN_EDGE_OFFSET)
set north_y [expr {floor(($die_height - $::env(MACRO_ROW_GAP) - $macro_height - $offset) / $step) * $step + $offset}]
set south_top [expr {ceil(($::env(MACRO_ROW_GAP) + $macro_height - $offset) / $step) * $step + $offset}]
set south_y [expr {$south_top - $macro_height}]

foreach {north south} $macros x $column_x {
  place_macro -macro_name $north -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name $south -location [list $x $south_y] -orientation MX -exact
  puts [format "floorplan: column at x %.2f: %s (R0), %s (MX)" $x $north $south]
}

# Keep-outs
# A blockage over each halo keeps global placement out of it as well.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach name $macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Rows and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pins
set channel_low [expr {$south_top + $::env(MACRO_HALO)}]
set channel_high [expr {$north_y - $::env(MACRO_HALO)}]
set gap_low [expr {[lindex $column_x 1] + $macro_width + $::env(MACRO_HALO)}]
set gap_high [expr {[lindex $column_x 2] - $::env(MACRO_HALO)}]
set west_low $margin_x
set west_high [expr {[lindex $column_x 0] - $::env(MACRO_HALO)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set_io_pin_constraint -pin_names [port_names {in_*}] -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names [port_names {out_* seed_*}] -region right:$channel_low-$channel_high
set_io_pin_constraint -pin_names [port_names {rpt_* clk_rpt rst_rpt_n}] -region top:$gap_low-$gap_high
set_io_pin_constraint -pin_names [port_names {clk_sym rst_sym_n}] -region bottom:$west_low-$west_high
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:$gap_low-$gap_high
place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER)

# Grid
source $::env(BLOCK_DIR)/pdn.tcl

# Scan cells
source $::env(FLOW_DIR)/scan.tcl
scan_replace_flops
global_connect

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
