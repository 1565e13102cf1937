source $::env(FLOW_DIR)/common/lef.tcl
source $::env(FLOW_DIR)/common/liberty.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
set_thread_count 4

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set block [ord::get_db_block]

# OUTLINE
# The core is sized for the scan netlist, so the area of each flop's scan
# twin is counted before the swap below.
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {[$twin getWidth] * [$twin getHeight]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set core_area [expr {$cell_area * (1.0 + $placement_growth) / $utilization}]

set rows [expr {2 * round(sqrt($core_area) / $row_height / 2.0)}]
set height [expr {$rows * $row_height}]
set width [expr {ceil($core_area / $height / $x_step) * $x_step}]
puts [format "outline: %.1f um2 of cells, core %.3f x %.3f um, %d rows" $cell_area $width $height $rows]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
# VDD is the switched rail VDD_TILE, joined at the top. The M6 straps are
# the block's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile_grid -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}
pdngen

# PINS
set middle [expr {$width / 2.0}]
place_pin -pin_name clk -layer $pin_layer -location [list $middle $height] -force_to_die_boundary

set west_pins {}
foreach port $pins_west {
  lappend west_pins {*}[port_bits $block $port]
}
set east_pins {}
foreach port $pins_east {
  lappend east_pins {*}[port_bits $block $port]
}
place_pins_in_order $block $west_pins $pin_layer top $pin_corner_margin [expr {$middle - $pin_gap}] \
  $pin_spacing_tracks
place_pins_in_order $block $east_pins $pin_layer top [expr {$middle + $pin_gap}] \
  [expr {$width - $pin_corner_margin}] $pin_spacing_tracks

# SCAN FLOPS
source $::env(FLOW_DIR)/common/scan_swap.tcl
global_connect

write_db $::env(BUILD_DIR)/1_floorplan.odb
write_def $::env(BUILD_DIR)/1_floorplan.def
