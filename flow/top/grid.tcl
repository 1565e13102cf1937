set input 4_detail_place
source $::env(FLOW_DIR)/common/load.tcl
set_thread_count $::env(THREADS)

set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# SPINE, TILE ROWS AND TILE COLUMNS
set spine [lindex [[$block findRegion spine] getBoundaries] 0]
set spine_bottom [expr {double([$spine yMin]) / $dbu}]
set spine_top [expr {double([$spine yMax]) / $dbu}]
set tile_columns {}
set tile_bottom $die_height
set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box [$inst getBBox]
    lappend tile_columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    set tile_bottom [expr {min($tile_bottom, double([$box yMin]) / $dbu)}]
    set tile_top [expr {max($tile_top, double([$box yMax]) / $dbu)}]
  }
}
set tile_columns [lsort -unique -real -index 0 $tile_columns]

# Bands of the die from south to north, with the supply that their cells
# or tiles take. The always-on bands are the spine and the channels along
# the south and north edges.
set half_gap [expr {$mesh_gap / 2}]
set bands [list \
  [list 0 [expr {$tile_bottom - $half_gap}] VDD] \
  [list [expr {$tile_bottom + $half_gap}] [expr {$spine_bottom - $half_gap}] VDD_TILE] \
  [list [expr {$spine_bottom + $half_gap}] [expr {$spine_top - $half_gap}] VDD] \
  [list [expr {$spine_top + $half_gap}] [expr {$tile_top - $half_gap}] VDD_TILE] \
  [list [expr {$tile_top + $half_gap}] $die_height VDD]]

# RAILS AND LOW STRAPS
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TILE
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset -nets {VDD VSS}
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# M7 OVER THE TILES
# V6 cuts keep the kit's spacing only 0.34 um apart across the strap.
define_pdn_grid -macro -name tile_grid -cells $tile_master -grid_over_boundary -halo $grid_halo
add_pdn_stripe -grid tile_grid -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset -nets {VDD_TILE VSS}
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# UPPER STRAPS
# pdngen lays straps over the whole core or over one block, so the straps
# that belong to one band of the die alone are drawn here and joined
# to the rest by the vias of an existing-wire grid.
proc draw_strap {net_name layer_name x1 y1 x2 y2} {
  global block tech dbu
  set net [$block findNet $net_name]
  set swires [$net getSWires]
  if {[llength $swires] == 0} {
    set swire [odb::dbSWire_create $net ROUTED]
  } else {
    set swire [lindex $swires 0]
  }
  odb::dbSBox_create $swire [$tech findLayer $layer_name] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

proc over_tile {x1 x2} {
  foreach column $::tile_columns {
    if {$x1 < [lindex $column 1] && $x2 > [lindex $column 0]} {
      return 1
    }
  }
  return 0
}

# M7 across the always-on bands, in the tiles' pattern. The straps stop
# short of the tile edges, where the tiles' own M7 may stand on the same
# track.
foreach band $bands {
  lassign $band from to power
  if {$power ne "VDD"} {
    continue
  }
  set bottom [expr {$from + $mesh_gap}]
  set top [expr {$to - $mesh_gap}]
  for {set x $m7_strap_offset} {$x + 2 * $m7_strap_width + $m7_strap_spacing < $die_width} \
    {set x [expr {$x + $m7_strap_pitch}]} {
    set second [expr {$x + $m7_strap_width + $m7_strap_spacing}]
    draw_strap VDD M7 $x $bottom [expr {$x + $m7_strap_width}] $top
    draw_strap VSS M7 $second $bottom [expr {$second + $m7_strap_width}] $top
  }
}

# M8 lines run the full width in the supply of their band. A line that
# would cross the edge of a band is left out.
set line 0
for {set y $mesh_offset} {$y + $mesh_width < $die_height} {set y [expr {$y + $mesh_pitch / 2}]} {
  set top [expr {$y + $mesh_width}]
  foreach band $bands {
    lassign $band from to power
    if {$y >= $from && $top <= $to} {
      draw_strap [expr {$line % 2 ? "VSS" : $power}] M8 0 $y $die_width $top
    }
  }
  incr line
}

# M9 lines of VSS run the full height. Over the channels the other lines
# carry VDD the full height too, from the spine to the edge bands. Over the
# tiles they take the supply of each band, except every few lines, which
# carry VDD_TILE across the spine and join the two tile rows.
set line 0
set tile_line 0
for {set x $mesh_offset} {$x + $mesh_width < $die_width} {set x [expr {$x + $mesh_pitch / 2}]} {
  set right [expr {$x + $mesh_width}]
  if {$line % 2} {
    draw_strap VSS M9 $x 0 $right $die_height
  } elseif {![over_tile $x $right]} {
    draw_strap VDD M9 $x 0 $right $die_height
  } elseif {$tile_line % $tile_bridge_step == 0} {
    draw_strap VDD M9 $x 0 $right [expr {$tile_bottom - $half_gap}]
    draw_strap VDD_TILE M9 $x [expr {$tile_bottom + $half_gap}] $right [expr {$tile_top - $half_gap}]
    draw_strap VDD M9 $x [expr {$tile_top + $half_gap}] $right $die_height
    incr tile_line
  } else {
    foreach band $bands {
      lassign $band from to power
      draw_strap $power M9 $x $from $right $to
    }
    incr tile_line
  }
  incr line
}

# VIAS BETWEEN THE GRIDS
define_pdn_grid -existing -name upper_grid
add_pdn_connect -grid upper_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid upper_grid -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid upper_grid -layers {M8 M9} -cut_pitch 0.114

pdngen

# BUMPS
# Each bump is fed over its own net's M9 lines under the pad, at points
# along each line. The list goes to sign-off as the supply sources.
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set centre [expr {($spine_bottom + $spine_top) / 2}]
set row_y [dict create north [expr {$centre + $bump_pitch}] spine $centre south [expr {$centre - $bump_pitch}]]
set m9 [$tech findLayer M9]
set half [expr {$bump_pad / 2}]

file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/bumps.rpt w]
set feeds [dict create]
dict for {row nets} $bump_rows {
  if {[llength $nets] != $columns} {
    error "bump row $row names [llength $nets] nets for $columns sites"
  }
  set y [dict get $row_y $row]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_column + $column * $bump_pitch}]
    set net_name [lindex $nets $column]
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
          continue
        }
        set line_x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        if {abs($line_x - $x) > $half} {
          continue
        }
        for {set offset [expr {$bump_feed_step / 2 - $half}]} {$offset < $half} \
          {set offset [expr {$offset + $bump_feed_step}]} {
          set point_y [expr {$y + $offset}]
          if {$point_y > [$wire yMin] / double($dbu) && $point_y < [$wire yMax] / double($dbu)} {
            lappend points [format {["M9", %.3f, %.3f]} $line_x $point_y]
          }
        }
      }
    }
    if {[llength $points] == 0} {
      error [format "no %s line under the bump at %.1f, %.1f um" $net_name $x $y]
    }
    dict lappend feeds $net_name "  [join $points {, }],"
    puts $report [format "%-6s %d  %-8s  x %6.1f  y %6.1f  %d feed points" $row $column $net_name $x $y \
      [llength $points]]
  }
}
close $report

set sources [open $::env(BUILD_DIR)/reports/bump_sources.toml w]
dict for {net_name lines} $feeds {
  puts $sources "sources.$net_name = \["
  puts $sources [join $lines "\n"]
  puts $sources "\]"
}
close $sources
puts [exec cat $::env(BUILD_DIR)/reports/bumps.rpt]

write_db $::env(BUILD_DIR)/6_grid.odb
write_def $::env(BUILD_DIR)/6_grid.def
