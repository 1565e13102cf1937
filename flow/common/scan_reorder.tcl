# SCAN REORDER BEHIND THE CLOCK TREE
# Sourced by the clock tree stages once the tree is built and the clocks are
# propagated, ahead of any repair. The stitch orders each chain by location,
# before there is a tree, so neighbours in a chain often hang on different
# leaves of the tree, and every link from an earlier leaf to a later one is
# a shift path that misses hold. Here each chain keeps its flops, its ends
# and its length, but is ordered again: the flops of one leaf net follow one
# another, and from leaf to leaf the chain goes to the nearest leaf whose
# registers are clocked no later than the one it leaves, where such a leaf
# is near. A later leaf costs its lateness in distance.
#
# Reads: scan_not_last (settings), block. Writes a line per chain to the log.

namespace eval ::scan_reorder {
  # microns of detour that one ps of later clock at the next leaf is worth
  variable weight 3.0
  # ps by which the next leaf may come later at no cost
  variable tolerance 2.0
}

proc ::scan_reorder::is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# A cell that only passes its one input on, as the repairs add them.
proc ::scan_reorder::is_buffer {inst} {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
    return 0
  }
  return 1
}

proc ::scan_reorder::input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::scan_reorder::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::scan_reorder::is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# The flop, or the port, that drives a net, followed back through buffers
# and through pairs of inverters, which the repairs also use for a buffer.
# Returns {flop INST}, {port BTERM} or {none}.
proc ::scan_reorder::source_of {net} {
  set inverted 0
  for {set guard 0} {$guard < 64} {incr guard} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && !$inverted} {
        return [list port $bterm]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN" && !$inverted} {
      return [list flop $inst]
    }
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      return none
    }
    set net [[input_of $inst] getNet]
  }
  return none
}

proc ::scan_reorder::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Remove a net that feeds nothing, with each buffer that only drives it, and
# so on back through their inputs.
proc ::scan_reorder::remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  set removed 0
  foreach inst $drivers {
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      return 0
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set input [[input_of $inst] getNet]
    odb::dbInst_destroy $inst
    incr removed
    incr removed [remove_unloaded $input]
  }
  return $removed
}

proc ::scan_reorder::run {block not_last} {
  variable weight
  variable tolerance

  # CLOCK ARRIVAL AT EACH REGISTER, at the fast corner where hold binds
  set arrival {}
  foreach clock [all_clocks] {
    set found [::clock_arrival::sinks [get_name $clock]]
    set corner [expr {[dict exists $found fast] ? "fast" : [lindex [dict keys $found] 0]}]
    if {$corner eq ""} {
      continue
    }
    dict for {pin time} [dict get $found $corner] {
      dict set arrival [string map {\\ {}} [get_name [$pin instance]]] $time
    }
  }
  if {[dict size $arrival] == 0} {
    error "scan_reorder: no clock arrival at any register; the tree must be built first"
  }

  # CHAINS, traced back from each scan input pin
  set before {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set source [source_of [[$inst findITerm SI] getNet]]
    switch -- [lindex $source 0] {
      flop {
        set previous [lindex $source 1]
        if {[dict exists $before [$previous getName]]} {
          error "scan_reorder: [$previous getName] is followed by two flops"
        }
        dict set before [$previous getName] $inst
      }
      port {
        lappend heads [list [[lindex $source 1] getName] $inst]
      }
      default {
        error "scan_reorder: the scan input of [$inst getName] comes from no flop and no port"
      }
    }
  }

  set total_links 0
  set total_changed 0
  set removed 0
  foreach head [lsort -dictionary -index 0 $heads] {
    lassign $head port first
    set order [list $first]
    set current $first
    while {[dict exists $before [$current getName]]} {
      set current [dict get $before [$current getName]]
      lappend order $current
    }

    # The scan input side of the chain and the pin that takes its end.
    set in_net [[$first findITerm SI] getNet]
    set last [lindex $order end]
    set out_pins {}
    set out_net [[$last findITerm QN] getNet]
    set frontier [list $out_net]
    set seen {}
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend out_pins [list bterm $bterm $net]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set out [[output_of $inst] getNet]
          if {$out ne "NULL"} {
            # The buffer whose output is the scan output port takes the
            # chain's end; other buffers are followed.
            set at_port 0
            foreach bterm [$out getBTerms] {
              if {[$bterm getIoType] eq "OUTPUT" && [string match *scan* [$bterm getName]]} {
                set at_port 1
              }
            }
            if {$at_port} {
              lappend out_pins [list iterm $iterm $net]
            } else {
              lappend frontier $out
            }
          }
        }
      }
    }
    if {[llength $out_pins] != 1} {
      error "scan_reorder: the chain from $port ends in [llength $out_pins] scan output pins"
    }
    lassign [lindex $out_pins 0] out_kind out_pin

    # GROUPS BY LEAF NET
    set groups {}
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf $inst
    }
    set info {}
    dict for {leaf members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      set sum_t 0.0
      foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $arrival $name]} {
          error "scan_reorder: no clock arrival at $name"
        }
        set sum_t [expr {$sum_t + [dict get $arrival $name]}]
      }
      set count [llength $members]
      dict set info $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_t / $count}]]
    }

    # Leaves in turn, from the one that holds the chain's first flop.
    set start [[[$first findITerm CLK] getNet] getName]
    set left [dict keys $groups]
    set left [lsearch -all -inline -not -exact $left $start]
    set leaves [list $start]
    set current $start
    while {[llength $left]} {
      lassign [dict get $info $current] cx cy ct
      set best ""
      set best_cost 0
      foreach leaf $left {
        lassign [dict get $info $leaf] x y t
        set cost [expr {abs($x - $cx) + abs($y - $cy) + $weight * max(0.0, $t - $ct - $tolerance)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      lappend leaves $best
      set left [lsearch -all -inline -not -exact $left $best]
      set current $best
    }

    # Flops of a leaf by nearest neighbour, from where the chain stands.
    set new_order {}
    set position [centre $first]
    foreach leaf $leaves {
      set members [dict get $groups $leaf]
      if {$leaf eq $start} {
        set members [lsearch -all -inline -not -exact $members $first]
        lappend new_order $first
      }
      while {[llength $members]} {
        lassign $position px py
        set best ""
        set best_cost 0
        foreach inst $members {
          lassign [centre $inst] x y
          set cost [expr {abs($x - $px) + abs($y - $py)}]
          if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
          }
        }
        lappend new_order $best
        set members [lsearch -all -inline -not -exact $members $best]
        set position [centre $best]
      }
    }

    # No chain ends on the first stage of a synchronizer.
    set index [expr {[llength $new_order] - 1}]
    while {$index >= 0} {
      set name [[lindex $new_order $index] getName]
      set first_stage 0
      foreach pattern $not_last {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        break
      }
      incr index -1
    }
    if {$index < 0} {
      error "scan_reorder: every flop of the chain from $port is a first synchronizer stage"
    }
    if {$index != [llength $new_order] - 1} {
      set flop [lindex $new_order $index]
      set new_order [linsert [lreplace $new_order $index $index] end $flop]
    }
    if {[llength $new_order] != [llength $order]} {
      error "scan_reorder: the chain from $port lost flops"
    }

    # REWIRE
    # Nets are kept by name, since removing one may remove others.
    set touched [list [$in_net getName]]
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend touched [[$si getNet] getName]
      $si disconnect
    }
    [$first findITerm SI] connect $in_net
    set changed 0
    for {set k 1} {$k < [llength $new_order]} {incr k} {
      set from [lindex $new_order [expr {$k - 1}]]
      set to [lindex $new_order $k]
      set qn [$from findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$from getName]_scan"]
        $qn connect $net
      }
      [$to findITerm SI] connect $net
      if {[lindex $order $k] ne $to} {
        incr changed
      }
    }
    set new_last [lindex $new_order end]
    set net [[$new_last findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$new_last getName]_scan"]
      [$new_last findITerm QN] connect $net
    }
    if {$out_kind eq "iterm"} {
      lappend touched [[$out_pin getNet] getName]
      $out_pin disconnect
      $out_pin connect $net
    } else {
      # The port itself sits on the old end's net: the port moves, and the
      # net keeps its name.
      set old_net [$out_pin getNet]
      $out_pin disconnect
      lappend touched [$old_net getName]
      $out_pin connect $net
    }
    foreach name [lsort -unique $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        incr removed [remove_unloaded $net]
      }
    }

    # Links from one leaf to a later one, before and after.
    set late_before 0
    set late_after 0
    foreach {list counter} [list $order late_before $new_order late_after] {
      for {set k 1} {$k < [llength $list]} {incr k} {
        set a [dict get $arrival [string map {\\ {}} [[lindex $list [expr {$k - 1}]] getName]]]
        set b [dict get $arrival [string map {\\ {}} [[lindex $list $k] getName]]]
        if {$b - $a > $tolerance} {
          incr $counter
        }
      }
    }
    puts [format "scan reorder %s: %d flops on %d leaves, %d flops moved; links to a later leaf %d before, %d after" \
      $port [llength $new_order] [llength $leaves] $changed $late_before $late_after]
    incr total_links [llength $new_order]
    incr total_changed $changed
  }
  puts "scan reorder: [llength $heads] chains, $total_links flops, $total_changed moved, $removed buffers removed"
}
