# TILE CLOCK PINS ON A TRUNK OF THEIR OWN
# A tile's registers are clocked its own insertion delay after its clock
# pin (min_clock_tree_path and max_clock_tree_path in the tile's view). In
# release 1.0 the tree builder balanced the tile pins in its own tree: it
# drove two of them from buffers in the far edge channel, over the tile and
# back, and left the registers' arrivals 300 ps apart (388 to 688 ps at SS);
# 1,046 hold buffers stood before the tile inputs. Here the tile pins are
# left off the tree while it is built for the registers alone, and then fed
# by a trunk of their own: buffers along the spine's centre line from the clock
# port, a buffer beside each tile pin, and delay buffers before each pin
# until the tile's registers come to the registers' mean arrival at the
# slow corner. Where the trunk cannot reach a tile that early, the register
# tree is delayed at its root, and reg_clk follows it as before.
#
# Reads: block, tile_master, and the settings tile_clock_buffer,
# tile_clock_delay_cell, tile_clock_step (um between trunk buffers) and the
# tile's slow view.

namespace eval ::tile_clock {
  variable pins {}
}

# Tables of a view: {min {INDEX VALUES} max {INDEX VALUES}} of the
# clock tree paths of the clock pin.
proc ::tile_clock::insertion_tables {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set tables {}
  foreach kind {min max} {
    # (the brace before values is matched as any one character)
    if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)" \
      $text -> template values]} {
      error "tile_clock: no ${kind}_clock_tree_path in $lib"
    }
    if {![regexp "lu_table_template\\($template\\)\[^;\]*;\\s*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "tile_clock: no index of $template in $lib"
    }
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc ::tile_clock::lookup {table slew} {
  lassign $table index values
  set n [llength $index]
  for {set k 1} {$k < $n} {incr k} {
    if {$slew <= [lindex $index $k] || $k == $n - 1} {
      set x0 [lindex $index [expr {$k - 1}]]
      set x1 [lindex $index $k]
      set y0 [lindex $values [expr {$k - 1}]]
      set y1 [lindex $values $k]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# Rising clock arrival at a pin at one corner, midway between early and late.
proc ::tile_clock::arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "tile_clock: no arrival of clk at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc ::tile_clock::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# A new buffer joins the spine's group, where the top's own cells stand, so
# that legalizing leaves it beside the place given (outside the group it
# went to the edge channels, up to 95 um away).
proc ::tile_clock::insert {block args} {
  set buffer [insert_buffer {*}$args]
  if {[catch {$buffer getName} name]} {
    set name [get_name $buffer]
  }
  set inst [$block findInst $name]
  set group [$block findGroup spine_cells]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $name
}

# Before the tree: the tile pins leave the clock net.
proc ::tile_clock::detach {block master} {
  variable pins
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "tile clock: [llength $pins] tile pins left off the tree"
}

# After the tree, with the clocks propagated.
proc ::tile_clock::attach {block buffer_cell delay_cell step lib} {
  variable pins
  set tables [insertion_tables $lib]
  set insertion [expr {([lookup [dict get $tables min] 20.0] + [lookup [dict get $tables max] 20.0]) / 2.0}]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set root [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set centre_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

  # Where each pin is, and where its buffer goes: in the rows beside it,
  # outside the tile.
  set places {}
  set pin_list {}
  foreach entry $pins {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    set pin_box [$iterm getBBox]
    set inst_box [$inst getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set side [expr {$py > ([$inst_box yMin] + [$inst_box yMax]) / 2.0 / $dbu ? 1 : -1}]
    dict set places $name [list $px [expr {$py + $side * 1.5}]]
    $iterm connect $root
    lappend pin_list [list $name $px]
  }

  # TRUNK
  # Each trunk buffer drives the tiles east of it; a tile pin takes the
  # trunk where the trunk passes its column.
  set x $step
  set east [tcl::mathfunc::max {*}[lmap entry $pin_list {lindex $entry 1}]]
  set trunk 0
  while {$x < $east + $step / 2.0} {
    set loads {}
    foreach entry $pin_list {
      if {[lindex $entry 1] > $x - $step / 2.0} {
        lappend loads [get_pins [lindex $entry 0]/clk]
      }
    }
    if {[llength $loads] == 0} {
      break
    }
    insert $block -buffer_cell $buffer_cell -load_pins $loads -location [list $x $centre_y] \
      -buffer_name tile_clk_trunk -net_name tile_clk_trunk
    incr trunk
    set x [expr {$x + $step}]
  }
  foreach entry $pin_list {
    set name [lindex $entry 0]
    insert $block -buffer_cell $buffer_cell -load_pins [get_pins $name/clk] -location [dict get $places $name] \
      -buffer_name ${name}_clk_buf -net_name ${name}_clk
  }
  detailed_placement
  estimate_parasitics -placement

  # REGISTER TREE DELAY
  # The register tree's mean must lie at least the tile's insertion after the
  # latest tile pin.
  set mean [mean_clock_arrival clk slow]
  set latest 0.0
  foreach entry $pin_list {
    set latest [expr {max($latest, [arrival [get_pins [lindex $entry 0]/clk] slow])}]
  }
  set root_loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![string match tile_clk_trunk* [[$iterm getInst] getName]]} {
      lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set root_stages 0
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu + 1.0}]
  while {$mean - $insertion < $latest + 5.0 && $root_stages < 24} {
    set buffer_name [insert $block -buffer_cell $buffer_cell -load_pins $root_loads -location [list $port_x $centre_y] \
      -buffer_name tree_clk_delay -net_name tree_clk_delay]
    set root_loads [get_pins $buffer_name/A]
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    incr root_stages
  }
  detailed_placement
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set target [expr {$mean - $insertion}]
  puts [format "tile clock: trunk of %d buffers; register tree delayed by %d stages at its root: mean %.1f ps at the slow corner; tile pins aim at %.1f ps (insertion %.1f ps)" \
    $trunk $root_stages $mean $target $insertion]

  # DELAY BEFORE EACH PIN
  foreach entry $pin_list {
    set name [lindex $entry 0]
    set pin [get_pins $name/clk]
    set reached [arrival $pin slow]
    set stages 0
    set gain 0
    while {$target - $reached > $gain / 2.0 && $stages < 16} {
      insert $block -buffer_cell $delay_cell -load_pins $pin -location [dict get $places $name] \
        -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay
      detailed_placement
      estimate_parasitics -placement
      set now [arrival $pin slow]
      set gain [expr {$now - $reached}]
      set reached $now
      incr stages
    }
    puts [format "tile clock: %s with %d delay stages: pin at %.1f ps against %.1f ps at the slow corner, %.1f ps at the fast corner (mean %.1f ps)" \
      $name $stages $reached $target [arrival $pin fast] [mean_clock_arrival clk fast]]
  }
}
