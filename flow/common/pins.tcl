# Bits of a port bus, LSB first; a scalar port gives its own name.
proc port_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Track positions along an edge, in microns, that are free of supply wires
# on the pin layer and at least the given number of tracks apart.
proc edge_slots {block layer_name edge from to spacing_tracks} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $layer]
  if {$edge in {top bottom}} {
    set tracks [$grid getGridX]
    set edge_coordinate [expr {$edge eq "top" ? [$die yMax] : [$die yMin]}]
  } else {
    set tracks [$grid getGridY]
    set edge_coordinate [expr {$edge eq "right" ? [$die xMax] : [$die xMin]}]
  }
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]

  # supply wires that reach the edge
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        if {$edge in {top bottom}} {
          if {$edge_coordinate < [$wire yMin] || $edge_coordinate > [$wire yMax]} {
            continue
          }
          lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        } else {
          if {$edge_coordinate < [$wire xMin] || $edge_coordinate > [$wire xMax]} {
            continue
          }
          lappend blocked [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        }
      }
    }
  }

  set slots {}
  set last ""
  set step [expr {$spacing_tracks * [$layer getPitch]}]
  foreach track $tracks {
    if {$track < $from * $dbu || $track > $to * $dbu} {
      continue
    }
    set free 1
    foreach range $blocked {
      if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free && ($last eq "" || $track - $last >= $step)} {
      lappend slots [expr {double($track) / $dbu}]
      set last $track
    }
  }
  return $slots
}

# Place pins in the given order, spread evenly over the free slots of an
# edge stretch.
proc place_pins_in_order {block names layer_name edge from to spacing_tracks} {
  set slots [edge_slots $block $layer_name $edge $from $to $spacing_tracks]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count pins need more than the [llength $slots] slots on the $edge edge from $from to $to um"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0}]
  for {set i 0} {$i < $count} {incr i} {
    set position [lindex $slots [expr {round($i * $step)}]]
    switch $edge {
      top    { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      bottom { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
      left   { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location -force_to_die_boundary
  }
}
