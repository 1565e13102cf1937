source $::env(FLOW_DIR)/common/lef.tcl
source $::env(FLOW_DIR)/common/liberty.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/top/settings.tcl
set_thread_count 4

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILES BY PAIR
# Pair p is served by the tile whose instance name ends in p.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> pair]} {
    error "no pair number in the tile instance [$inst getName]"
  }
  dict set tiles $pair $inst
}
set pairs [dict size $tiles]
set columns [expr {$pairs / 2}]
set master [[ord::get_db] findMaster $tile_master]
set tile_width [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]

# OUTLINE
# Two rows of tiles around the spine, with channels between the columns and
# at every edge of the die.
set channel [expr {$channel_steps * $x_step}]
set edge [expr {$edge_rows * $row_height}]
set spine [expr {$spine_rows * $row_height}]
set pitch [expr {$tile_width + $channel}]
set width [expr {$columns * $pitch + $channel}]
set height [expr {2 * $tile_height + $spine + 2 * $edge}]
set spine_bottom [expr {$edge + $tile_height}]
set spine_top [expr {$spine_bottom + $spine}]
puts [format "outline: die %.3f x %.3f um, tiles %.3f x %.3f um, spine %.2f um" \
  $width $height $tile_width $tile_height $spine]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TILE PLACEMENT
# Column c holds pair 2c below the spine in R0 and pair 2c+1 above it in MX,
# so that every tile faces the spine with its pin edge. Each tile is also
# covered by a placement blockage.
dict for {pair inst} $tiles {
  set x [expr {$channel + ($pair / 2) * $pitch}]
  if {$pair % 2 == 0} {
    set y $edge
    set orientation R0
  } else {
    set y $spine_top
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ROWS AND TAPS
# Rows are cut around the tiles, leaving the spine and the channels.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# SUPPLIES
# Tiles take the switched rail on their VDD pins. Ground is shared.
set tile_pattern "^([join [lmap inst [dict values $tiles] {$inst getName}] |])\$"
add_global_connection -net VDD_TILE -inst_pattern $tile_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# SOUTH PINS
# Pair 2c takes the west half of column c, from the middle of the channel to
# its west, and pair 2c+1 the east half.
for {set pair 0} {$pair < $pairs} {incr pair} {
  set column [expr {$pair / 2}]
  if {$pair % 2 == 0} {
    set from [expr {$column * $pitch + $channel / 2.0}]
    set to [expr {$column * $pitch + $channel + $tile_width / 2.0 - $pin_gap}]
  } else {
    set from [expr {$column * $pitch + $channel + $tile_width / 2.0 + $pin_gap}]
    set to [expr {($column + 1) * $pitch + $channel / 2.0}]
  }
  set names {}
  foreach port $stream_ports {
    lappend names {*}[port_bits $block pair${pair}_$port]
  }
  place_pins_in_order $block $names $pin_layer_south bottom $from $to $pin_spacing_tracks
}

# WEST PINS
set centre [expr {($spine_bottom + $spine_top) / 2.0}]
place_pin -pin_name clk -layer $pin_layer_west -location [list 0 $centre] -force_to_die_boundary
set below {}
foreach port $pins_below {
  lappend below {*}[port_bits $block $port]
}
set above {}
foreach port $pins_above {
  lappend above {*}[port_bits $block $port]
}
place_pins_in_order $block $below $pin_layer_west left $spine_bottom [expr {$centre - $pin_gap}] $pin_spacing_tracks
place_pins_in_order $block $above $pin_layer_west left [expr {$centre + $pin_gap}] $spine_top $pin_spacing_tracks

# SCAN FLOPS
source $::env(FLOW_DIR)/common/scan_swap.tcl
global_connect

# SPINE REGION
# The top's own cells are held in the spine. Port buffers and later repair
# buffers join no group and may stand in the channels.
set region [odb::dbRegion_create $block spine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 [expr {round($spine_bottom * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($spine_top * $dbu)}]
set group [odb::dbGroup_create $region spine_cells]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    $group addInst $inst
  }
}

write_db $::env(BUILD_DIR)/1_floorplan.odb
write_def $::env(BUILD_DIR)/1_floorplan.def
