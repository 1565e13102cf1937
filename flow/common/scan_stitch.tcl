set input 2_global_place
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list, sorted already, into parts of nearly equal length.
proc split_even {items parts} {
  set result {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# Remove a net that feeds nothing, with each cell that only drives it, and
# so on back through their inputs.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net

  foreach inst $drivers {
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set used 1
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$used} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

# SCAN FLOPS BY CLOCK DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend domains [clock_source [$inst findITerm CLK]] [list $inst $x $y]
}

# CHAINS PER DOMAIN
# Chains never mix clocks, so each domain gets its own chains, in
# proportion to its flops and at least one.
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
foreach domain [lsort [dict keys $domains]] {
  set share [expr {max(1, int(double($scan_chains) * [llength [dict get $domains $domain]] / $total))}]
  dict set shares $domain $share
  incr given $share
}
set largest ""
foreach domain [dict keys $domains] {
  if {$largest eq "" || [llength [dict get $domains $domain]] > [llength [dict get $domains $largest]]} {
    set largest $domain
  }
}
dict incr shares $largest [expr {$scan_chains - $given}]

# ORDER BY LOCATION
# Each chain takes a band of the die, west to east, and snakes through it in
# lanes, down the first lane and up the next.
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  foreach band [split_even $flops [dict get $shares $domain]] {
    set order {}
    set lane_index 0
    foreach lane [split_even $band $scan_lanes] {
      if {$lane_index % 2 == 0} {
        lappend order {*}[lsort -integer -decreasing -index 2 $lane]
      } else {
        lappend order {*}[lsort -integer -index 2 $lane]
      }
      incr lane_index
    }

    # no chain ends on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set name [[lindex $order $index 0] getName]
      set first_stage 0
      foreach pattern $scan_not_last {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        break
      }
    }
    if {$index != $last} {
      set flop [lindex $order $index]
      set order [linsert [lreplace $order $index $index] end $flop]
    }

    lappend chains [list $domain $order]
  }
}

# STITCH
set scan_in_bits [port_bits $block $scan_in_port]
set scan_out_bits [port_bits $block $scan_out_port]
if {[llength $chains] != [llength $scan_in_bits] || [llength $chains] != [llength $scan_out_bits]} {
  error "[llength $chains] chains for [llength $scan_in_bits] scan inputs and [llength $scan_out_bits] scan outputs"
}

set chain_index 0
foreach chain $chains {
  lassign $chain domain order
  set in_port [$block findBTerm [lindex $scan_in_bits $chain_index]]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $net
  }
  set length 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    incr length
  }

  # The scan output was tied low until now, through buffers in some
  # netlists, and what drove it goes with the old net.
  set out_port [$block findBTerm [lindex $scan_out_bits $chain_index]]
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  puts "scan chain $chain_index: $length flops on $domain"
  incr chain_index
}

write_db $::env(BUILD_DIR)/3_scan_stitch.odb
write_def $::env(BUILD_DIR)/3_scan_stitch.def
