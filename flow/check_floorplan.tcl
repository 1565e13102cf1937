source $::env(FLOW_DIR)/common/lef.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults 0

proc fail {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# TARGETS
set utilization_target 57.0
set utilization_tolerance 3.0
set tile_aspect_range {0.9 1.1}
set top_aspect_range {1.8 2.2}
set channel_range {9.0 12.0}
set spine_range {18.0 22.0}
set pin_layers {M4 M5}
set stream_order {in_data in_valid err_data err_valid out_data out_valid}
set pairs 8
set tile_chains 4
set top_chains 4

# Routing layers come from the specification's limits.
set limits [open $::env(LIMITS)]
set section ""
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*\[(.+)\]} $line -> section]} {
    continue
  }
  if {$section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"(\w+)"} $line -> key value]} {
    set routing($key) $value
  }
}
close $limits
foreach key {top_layer top_supply_layer} {
  if {![info exists routing($key)]} {
    error "$::env(LIMITS) gives no routing $key"
  }
}

# ROUTING LAYERS
# The flow's signal range must end on the specification's top layer, and no
# signal pin or wire may lie above it.
set top_level [[$tech findLayer $routing(top_layer)] getRoutingLevel]
set supply_level [[$tech findLayer $routing(top_supply_layer)] getRoutingLevel]
set flow_top [lindex [split $signal_layers -] 1]
if {$flow_top ne $routing(top_layer)} {
  fail "routing layers: the flow routes signals up to $flow_top, the limit is $routing(top_layer)"
}
foreach bterm [$block getBTerms] {
  set special [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {!$special && $level > $top_level} {
        fail "routing layers: pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {$special && $level > $supply_level} {
        fail "routing layers: supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      fail "routing layers: net [$net getName] on [$layer getName]"
      break
    }
  }
}

# UTILIZATION
# Cells and taps over the rows, so that the area of hardened blocks and
# their keep-outs is left out.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
puts [format "utilization %.1f %% (%.1f um2 of cells in %.1f um2 of rows)" $utilization $cell_area $row_area]

# Pin location: the edge that a pin's box touches.
proc pin_place {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] >= [$die yMax]} {
        return [list top $x $y $layer]
      }
      if {[$box yMin] <= [$die yMin]} {
        return [list bottom $x $y $layer]
      }
      if {[$box xMin] <= [$die xMin]} {
        return [list left $x $y $layer]
      }
      if {[$box xMax] >= [$die xMax]} {
        return [list right $x $y $layer]
      }
      return [list inside $x $y $layer]
    }
  }
  return [list none 0 0 none]
}

# Pins in the given order must run along the edge in increasing coordinate.
proc check_order {names edge what} {
  set last ""
  foreach name $names {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin order: $what has no port $name"
      return
    }
    lassign [pin_place $bterm] side x y
    set position [expr {$edge in {top bottom} ? $x : $y}]
    if {$last ne "" && $position <= [lindex $last 1]} {
      fail "pin order: $name lies before [lindex $last 0] in $what"
      return
    }
    set last [list $name $position]
  }
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters only.
proc scan_loads {net out_bits} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] in $out_bits} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Scan chains from each scan input bit to the scan output bit of the same
# index, through every scan flop once, each on one clock and none ending on
# the first stage of a synchronizer. Every scan flop takes its enable from
# the given port or register. Where the constraints time a chain's ports on
# a given clock, the chain's flops are on that clock.
proc check_chains {in_port out_port count excluded not_last enable {chain_clocks {}}} {
  global block
  set in_bits [port_bits $block $in_port]
  set out_bits [port_bits $block $out_port]
  if {[llength $in_bits] != $count || [llength $out_bits] != $count} {
    fail "scan: $count chains need as many bits of $in_port and $out_port"
    return
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
      set source [enable_source [$inst findITerm SE]]
      if {![string match $enable $source]} {
        fail "scan: [$inst getName] takes its enable from $source"
      }
    } elseif {[string match DFFHQN* $master]} {
      set kept 0
      foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} {
          set kept 1
        }
      }
      if {!$kept} {
        fail "scan: flop [$inst getName] was not swapped"
      }
    }
  }

  set visited 0
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$block findBTerm [lindex $in_bits $chain]] getNet]
    set length 0
    set clocks {}
    set last ""
    while {1} {
      if {$net eq "NULL"} {
        fail "scan: chain $chain is broken after $length flops"
        break
      }
      set loads [scan_loads $net $out_bits]
      if {[llength $loads] != 1} {
        fail "scan: chain $chain forks or ends after $length flops ([llength $loads] loads)"
        break
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} {
        if {$target ne [lindex $out_bits $chain]} {
          fail "scan: chain $chain ends on $target"
        }
        break
      }
      incr length
      set last $target
      dict set clocks [clock_source [$target findITerm CLK]] 1
      set net [[$target findITerm QN] getNet]
    }
    if {[dict size $clocks] > 1} {
      fail "scan: chain $chain mixes the clocks [dict keys $clocks]"
    }
    set expected [lindex $chain_clocks $chain]
    if {$expected ne "" && [dict keys $clocks] ne $expected} {
      fail "scan: chain $chain is on [dict keys $clocks], not on $expected as its ports are timed"
    }
    foreach pattern $not_last {
      if {$last ne "" && [string match $pattern [$last getName]]} {
        fail "scan: chain $chain ends on [$last getName]"
      }
    }
    lappend lengths $length
    incr visited $length
  }
  puts "scan chains of $in_port: $lengths, $visited of $scan_flops scan flops"
  if {$visited != $scan_flops} {
    fail "scan: the chains hold $visited of $scan_flops scan flops"
  }
  if {$scan_flops == 0} {
    fail "scan: no scan flops"
  }
}

if {$::env(LEVEL) eq "tile"} {
  # OUTLINE
  set width [um [$die dx]]
  set height [um [$die dy]]
  set rows [expr {round($height / $row_height)}]
  if {abs($rows * $row_height - $height) > 0.001 || $rows % 2} {
    fail "outline: height $height um is not an even number of rows"
  }
  set aspect [expr {$height / $width}]
  if {$aspect < [lindex $tile_aspect_range 0] || $aspect > [lindex $tile_aspect_range 1]} {
    fail [format "outline: %.2f x %.2f um is not near square" $width $height]
  }
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization: %.1f %%, the target is %.0f +- %.0f" $utilization $utilization_target $utilization_tolerance]
  }

  # PINS
  # Every signal pin on the north edge, on the pin layers, with clk in the
  # middle and the streams in the order of the pair's buses.
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_place $bterm] side x y layer
    if {$side ne "top"} {
      fail "pin side: [$bterm getName] is on the $side edge, not the north edge"
    }
    if {$layer ni $pin_layers} {
      fail "pin layer: [$bterm getName] is on $layer"
    }
  }
  set clock_x [lindex [pin_place [$block findBTerm clk]] 1]
  if {abs([um $clock_x] - $width / 2) > 1.0} {
    fail [format "pin order: clk at %.2f um is not in the middle of the edge" [um $clock_x]]
  }
  set stream {}
  foreach port $stream_order {
    lappend stream {*}[port_bits $block $port]
  }
  check_order $stream top "the pair's streams"
  foreach port [concat $pins_west $pins_east] {
    check_order [port_bits $block $port] top $port
  }

  # SCAN
  check_chains $scan_in_port $scan_out_port $tile_chains $scan_exclude $scan_not_last $scan_enable_port
}

if {$::env(LEVEL) eq "top"} {
  # OUTLINE
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  if {$aspect < [lindex $top_aspect_range 0] || $aspect > [lindex $top_aspect_range 1]} {
    fail [format "outline: %.1f x %.1f um is not near 2:1" $width $height]
  }

  # TILES
  # Pair p in column p div 2, even pairs south in R0, odd pairs north in MX.
  set tiles {}
  foreach inst $blocks {
    if {![regexp {(\d+)\D*$} [$inst getName] -> pair]} {
      fail "tiles: no pair number in [$inst getName]"
      continue
    }
    dict set tiles $pair $inst
  }
  if {[dict size $tiles] != $pairs} {
    fail "tiles: [dict size $tiles] tiles placed, $pairs needed"
  }
  set south_top ""
  set north_bottom ""
  dict for {pair inst} $tiles {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$pair % 2 == 0 && $orient ne "R0"} {
      fail "tile orientation: pair $pair is $orient, not R0"
    }
    if {$pair % 2 == 1 && $orient ne "MX"} {
      fail "tile orientation: pair $pair is $orient, not MX"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "tiles: pair $pair is not fixed"
    }
    if {$pair % 2 == 0} {
      set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
      set gap [um [expr {[$box yMin] - [$die yMin]}]]
    } else {
      set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
      set gap [um [expr {[$die yMax] - [$box yMax]}]]
    }
    if {$gap < [lindex $channel_range 0] || $gap > [lindex $channel_range 1]} {
      fail [format "channel: %.2f um between pair %d and the die edge" $gap $pair]
    }

    # the tile to the west, or the die edge
    set column [expr {$pair / 2}]
    if {$column == 0} {
      set gap [um [expr {[$box xMin] - [$die xMin]}]]
    } elseif {[dict exists $tiles [expr {$pair - 2}]]} {
      set gap [um [expr {[$box xMin] - [[[dict get $tiles [expr {$pair - 2}]] getBBox] xMax]}]]
    }
    if {$gap < [lindex $channel_range 0] || $gap > [lindex $channel_range 1]} {
      fail [format "channel: %.2f um west of pair %d" $gap $pair]
    }
    if {$column == $pairs / 2 - 1} {
      set gap [um [expr {[$die xMax] - [$box xMax]}]]
      if {$gap < [lindex $channel_range 0] || $gap > [lindex $channel_range 1]} {
        fail [format "channel: %.2f um east of pair %d" $gap $pair]
      }
    }
    if {$pair % 2 == 1 && [dict exists $tiles [expr {$pair - 1}]]} {
      set below [[dict get $tiles [expr {$pair - 1}]] getBBox]
      if {[$box xMin] != [$below xMin]} {
        fail "tiles: pair $pair is not in the column of pair [expr {$pair - 1}]"
      }
    }

    # KEEP-OUTS
    # A placement blockage over the whole tile, and no row under it.
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] &&
          [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "keep-out: no placement blockage covers pair $pair"
    }
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] &&
          [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        fail "keep-out: row [$row getName] runs under pair $pair"
        break
      }
    }
  }
  if {$south_top ne "" && $north_bottom ne ""} {
    set spine [um [expr {$north_bottom - $south_top}]]
    puts [format "spine %.2f um" $spine]
    if {$spine < [lindex $spine_range 0] || $spine > [lindex $spine_range 1]} {
      fail [format "spine: %.2f um tall" $spine]
    }
  }

  # PINS
  # The pair streams on the south edge, pair 0 to 7 west to east, and every
  # other signal pin on the west edge within the spine.
  set stream {}
  for {set pair 0} {$pair < $pairs} {incr pair} {
    foreach port $stream_order {
      lappend stream {*}[port_bits $block pair${pair}_$port]
    }
  }
  check_order $stream bottom "the south edge"
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lassign [pin_place $bterm] side x y layer
    if {[string match pair* $name]} {
      if {$side ne "bottom"} {
        fail "pin side: $name is on the $side edge, not the south edge"
      }
    } else {
      if {$side ne "left"} {
        fail "pin side: $name is on the $side edge, not the west edge"
      } elseif {$south_top ne "" && ($y < $south_top || $y > $north_bottom)} {
        fail "pin side: $name lies outside the spine"
      }
    }
  }
  if {[llength $stream] != $pairs * 37} {
    fail "pins: [llength $stream] pair stream pins"
  }

  # SCAN
  check_chains $scan_in_port $scan_out_port $top_chains $scan_exclude $scan_not_last $scan_enable_register \
    $scan_chain_clocks
}

if {$faults} {
  puts "floorplan check: $faults failed"
  exit 1
}
puts "floorplan check: passed"
