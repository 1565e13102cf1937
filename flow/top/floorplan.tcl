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
set tech [[ord::get_db] getTech]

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

  # The tile's rails on M1 and M2 straddle its south and north edges, 9 nm
  # past the outline at which its abstract ends. The top keeps its own wires
  # on those layers clear of them.
  set guard [expr {round($tile_rail_guard * $dbu)}]
  foreach layer {M1 M2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [expr {[$box yMin] - $guard}] \
      [$box xMax] [expr {[$box yMax] + $guard}]
  }
}

# ROWS AND TAPS
# Rows are cut around the tiles. The channels beside the tiles then carry
# wires only: a repeater there would sit between two tiles that close every
# horizontal layer, and its wires could leave only by the spine or the die
# edge. Their rows stay, because the placement checks index every row of
# the core, but they lose their taps and are covered by blockages. The
# spine and the channels along the south and north edges keep their cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

set beside_tiles {}
for {set column 0} {$column <= $columns} {incr column} {
  set left [expr {round($column * $pitch * $dbu)}]
  set right [expr {round(($column * $pitch + $channel) * $dbu)}]
  foreach bottom [list $edge $spine_top] {
    set lower [expr {round($bottom * $dbu)}]
    set upper [expr {round(($bottom + $tile_height) * $dbu)}]
    lappend beside_tiles [list $left $lower $right $upper]
    odb::dbBlockage_create $block $left $lower $right $upper
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set box [$inst getBBox]
  foreach strip $beside_tiles {
    lassign $strip left lower right upper
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $lower && [$box yMax] <= $upper} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "channels: $removed taps removed beside the tiles"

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
set spine_lower [expr {round($spine_bottom * $dbu)}]
set spine_upper [expr {round($spine_top * $dbu)}]
set region [odb::dbRegion_create $block spine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 $spine_lower [expr {round($width * $dbu)}] $spine_upper
set group [odb::dbGroup_create $region spine_cells]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    $group addInst $inst
  }
}

# Where the register file's and the scanner's wires cross the pair slices
# of column 1 the router left 42 markers with more nets than tracks (at
# x = 115 to 122 um without relief, at 136 to 138 um behind a single
# partial blockage, whose cells piled up at its east edge). Cells there are
# held to a lower density in steps, so that their pins leave tracks to the
# wires that pass. Global placement alone reads these blockages.
foreach relief $relief_blockages {
  lassign $relief relief_left relief_right relief_density
  set blockage [odb::dbBlockage_create $block [expr {round($relief_left * $dbu)}] $spine_lower \
    [expr {round($relief_right * $dbu)}] $spine_upper]
  $blockage setMaxDensity $relief_density
  $blockage setSoft
}

# PORT BUFFERS
# Each input is buffered at its pin and the buffer is fixed there, so that
# the placer cannot draw it into a channel halfway to its load, from where
# the route would have to cross a tile on layers that the tile closes. The
# clocks get their trees instead.
proc free_site {row x width} {
  global occupied
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set box [$row getBBox]
  set taken [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
  set start [expr {$origin + round(($x - $width / 2.0 - $origin) / $site_width) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return ""
}

# sites taken by taps, by the lower edge of their row
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # the nearest row with a free site, searched outward from the pin
  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    set row_box [$row getBBox]
    set gap_x [expr {max([$row_box xMin] - $pin_x, $pin_x - [$row_box xMax], 0)}]
    set gap_y [expr {max([$row_box yMin] - $pin_y, $pin_y - [$row_box yMax], 0)}]
    list [expr {hypot($gap_x, $gap_y)}] $row
  }]]
  set placed 0
  foreach entry [lrange $rows 0 5] {
    set row [lindex $entry 1]
    set x [free_site $row $pin_x [$port_buffer_master getWidth]]
    if {$x ne ""} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no free site near the pin [$bterm getName]"
  }

  set net [$bterm getNet]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master input_$name]
  set buffered_net [odb::dbNet_create $block buffered_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [lindex [$row getOrigin] 1]
  $buffer setPlacementStatus FIRM
  dict lappend occupied [lindex [$row getOrigin] 1] [list $x [expr {$x + [$port_buffer_master getWidth]}]]
  incr buffered
}
global_connect
puts "port buffers: $buffered inputs buffered at their pins"

write_db $::env(BUILD_DIR)/1_floorplan.odb
write_def $::env(BUILD_DIR)/1_floorplan.def
