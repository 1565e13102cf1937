set input 10_start
set output 11_eco_patch
set tree_built 1
source $::env(FLOW_DIR)/common/load_corners.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/eco/settings.tcl
source $::env(ECO_CONES)

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group [$block findGroup spine_cells]
file mkdir $::env(BUILD_DIR)/reports
set record [open $::env(BUILD_DIR)/reports/${output}.txt w]

# START
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# PARASITICS
# The start's nets keep the parasitics extracted from its routed layout.
# Nets that the patch or repair changes are estimated from their placement.
estimate_parasitics -placement
read_spef -corner slow $::env(BUILD_DIR)/$input.spef
read_spef -corner fast $::env(BUILD_DIR)/$input.spef

set touched {}
set added {}

proc mark {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc join_pin {inst term net} {
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $term"
  }
  mark [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

proc find_or_fail {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the start database has no instance $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# NEW REGISTERS
# Scan flops of the same drive and flavor as synthesis chose, under the
# register's own name.
set new_registers {}
foreach {name master pins} $eco_new_registers {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    error "new register $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict set added $name $inst
  lappend new_registers $inst
  join_pin $inst QN [new_net eco_[dict get $pins QN]]
}

# BOUNDARY
# Nets at the edge of the cones are those of the start's registers, ports
# and pins. An input port is taken after the buffer at its pin.
set nets {}
dict for {synth_net anchor} $eco_boundary {
  switch [lindex $anchor 0] {
    pin {
      set iterm [[find_or_fail [lindex $anchor 1]] findITerm [lindex $anchor 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "boundary pin [lindex $anchor 1]/[lindex $anchor 2] has no net"
      }
    }
    port {
      set port_net [[$block findBTerm [lindex $anchor 1]] getNet]
      set net $port_net
      set loads [$port_net getITerms]
      if {[llength $loads] == 1 && [is_repeater [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL"} {
          set net [new_net eco_[$buffer getName]]
          join_pin $buffer Y $net
        }
      }
    }
  }
  dict set nets $synth_net $net
}

proc net_for {synth_net} {
  if {![dict exists $::nets $synth_net]} {
    dict set ::nets $synth_net [new_net eco_$synth_net]
  }
  return [dict get $::nets $synth_net]
}

# CONES
foreach {name master pins} $eco_cone {
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
  dict set added [$inst getName] $inst
  foreach {term synth_net} $pins {
    join_pin $inst $term [net_for $synth_net]
  }
}

# The rewritten and new registers take their data from the cones. The old
# data nets start the sweep below.
set dead_nets {}
foreach {name synth_net} $eco_targets {
  set inst [find_or_fail $name]
  set old [[$inst findITerm D] getNet]
  if {$old ne "NULL"} {
    lappend dead_nets $old
  }
  join_pin $inst D [net_for $synth_net]
}

# READ DATA
# The new fields join the read data at the flops' inputs, since the read
# multiplexer of the start already gives 0 for those bits at their
# addresses: bit b of rdata_q also takes the field when the read index is
# the field's register, a read is pending and the register domain is out of
# reset. Each register's QN gives the complement of its bit.
proc plain_name {name} {
  return [lindex [split [string map {\\ {}} $name] $] 0]
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set registers [plain_name [$inst getName]] $inst
  }
}

proc register_output {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  return [[[dict get $::registers $name] findITerm QN] getNet]
}

proc gate {name master args} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco_read_$name]
  dict set ::added [$inst getName] $inst
  foreach {term net} $args {
    join_pin $inst $term $net
  }
  return $inst
}

proc gate_net {name master args} {
  set net [new_net eco_read_${name}_out]
  gate $name $master {*}$args Y $net
  return $net
}

set index_n {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend index_n [register_output "u_regs.rd_index_q\[$bit\]"]
}
set pending_n [register_output u_regs.rd_pending_q]
set reset_n [register_output u_reg_rst_sync.data_out]

set upper_a [gate_net upper_a AND4x1_ASAP7_75t_R A [lindex $index_n 9] B [lindex $index_n 8] \
  C [lindex $index_n 7] D [lindex $index_n 6]]
set upper_b [gate_net upper_b AND3x1_ASAP7_75t_R A [lindex $index_n 5] B [lindex $index_n 4] \
  C [lindex $index_n 3]]
set live [gate_net live NOR2x1_ASAP7_75t_R A $pending_n B $reset_n]
set upper [gate_net upper AND3x1_ASAP7_75t_R A $upper_a B $upper_b C $live]
set index {}
foreach bit {0 1 2} {
  lappend index [gate_net index_$bit INVx1_ASAP7_75t_R A [lindex $index_n $bit]]
}

foreach {field address_bits register first_bit} $eco_read_fields {
  set terms [list A $upper]
  foreach bit {0 1 2} term {B C D} {
    lappend terms $term [expr {[lindex $address_bits $bit] ? [lindex $index $bit] : [lindex $index_n $bit]}]
  }
  set select [gate_net ${field}_select AND4x1_ASAP7_75t_R {*}$terms]
  set select_n [gate_net ${field}_select_n INVx1_ASAP7_75t_R A $select]
  set fields {}
  if {[dict exists $registers $register]} {
    lappend fields $register $first_bit
  }
  for {set bit 0} {[dict exists $registers "$register\[$bit\]"]} {incr bit} {
    lappend fields "$register\[$bit\]" [expr {$first_bit + $bit}]
  }
  if {[llength $fields] == 0} {
    error "no register $register"
  }
  foreach {name rdata_bit} $fields {
    set field_n [register_output $name]
    set flop [dict get $registers "u_regs.rdata_q\[$rdata_bit\]"]
    set old [[$flop findITerm D] getNet]
    set term [gate_net ${field}_$rdata_bit NOR2x1_ASAP7_75t_R A $field_n B $select_n]
    set data [new_net eco_read_rdata_${rdata_bit}_out]
    gate rdata_$rdata_bit OR2x2_ASAP7_75t_R A $old B $term Y $data
    join_pin $flop D $data
  }
}

# REMOVED REGISTERS
# A register that the new synthesis no longer has leaves its scan chain,
# whose next stage takes the chain from the register's scan input.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[is_repeater [[$inst getMaster] getName]] && [scan_next [[$inst findITerm Y] getNet]] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set removed {}
foreach name $eco_removed_registers {
  set inst [find_or_fail $name]
  set scan_in [[$inst findITerm SI] getNet]
  set next [scan_next [[$inst findITerm QN] getNet]]
  if {$next eq "NULL"} {
    error "no next scan stage after $name"
  }
  join_pin [$next getInst] [[$next getMTerm] getName] $scan_in
  lappend dead_nets [[$inst findITerm D] getNet] [[$inst findITerm QN] getNet]
  foreach iterm [$inst getITerms] {
    mark [$iterm getNet]
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

# SWEEP
# Logic of the old cones that now drives nothing goes, back to the
# registers, ports and pins that bound it.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[catch {$net getName}] || [loads_of $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [dict exists $added [$inst getName]]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
      continue
    }
    mark $pin_net
    if {[$iterm isInputSignal]} {
      lappend dead_nets $pin_net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# Nets left without pins go too.
dict for {name net} $touched {
  if {![catch {$net getName}] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# Each new cell starts at the mean place of the cells on its nets, found
# over a few rounds so that cells inside a cone follow their neighbours,
# and is then legalized with every start cell locked.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set places {}
set anchors {}
dict for {name inst} $added {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 24} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend neighbours $other_inst
      }
    }
  }
  dict set anchors $name $neighbours
}

for {set round 0} {$round < 20} {incr round} {
  dict for {name neighbours} $anchors {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other $neighbours {
      set other_name [$other getName]
      if {[dict exists $added $other_name]} {
        if {![dict exists $places $other_name]} {
          continue
        }
        lassign [dict get $places $other_name] x y
      } else {
        lassign [centre $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

set region [lindex [[$group getRegion] getBoundaries] 0]
dict for {name inst} $added {
  if {![dict exists $places $name]} {
    error "no place for the new cell $name"
  }
  lassign [dict get $places $name] x y
  set x [expr {min(max(int($x), [$region xMin]), [$region xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(int($y), [$region yMin]), [$region yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $group addInst $inst
}

# CLOCKS AND SCAN ENABLES
# A new flop takes the clock leaf and the scan enable of the nearest flop of
# its own module, which is clocked by the same port without a gate.
proc nearest_flop {inst} {
  set module [lindex [split [$inst getName] .] 0]
  lassign [centre $inst] x y
  set best NULL
  set best_distance 0
  foreach other [$::block getInsts] {
    if {[dict exists $::added [$other getName]] || ![string match SDFH* [[$other getMaster] getName]] ||
        [lindex [split [$other getName] .] 0] ne $module} {
      continue
    }
    set driver [driver_of [[$other findITerm CLK] getNet]]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no flop of module $module beside [$inst getName]"
  }
  return $best
}

set leaves {}
set neighbour_of {}
foreach inst $new_registers {
  set neighbour [nearest_flop $inst]
  dict set neighbour_of [$inst getName] $neighbour
  set clock_net [[$neighbour findITerm CLK] getNet]
  join_pin $inst CLK $clock_net
  join_pin $inst SE [[$neighbour findITerm SE] getNet]
  dict lappend leaves [$clock_net getName] [$inst getName]
}

# SCAN CHAINS
# The new flops of a module join one chain of their clock, ahead of the
# existing flop nearest to them, in order of place.
proc chain_of {inst} {
  for {set step 0} {$step < 100000} {incr step} {
    set net [[$inst findITerm SI] getNet]
    while {1} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        error "the scan path before [$inst getName] has no driver"
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  error "no scan input found before [$inst getName]"
}

set modules {}
foreach inst $new_registers {
  dict lappend modules [lindex [split [$inst getName] .] 0] $inst
}
dict for {module flops} $modules {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $flops {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set probe [lindex $flops 0]
  set next_flop [dict get $neighbour_of [$probe getName]]
  set ordered [lsort -command {apply {{a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : ($ay < $by ? -1 : ($ay > $by ? 1 : 0)))}
  }}} $flops]
  set chain_net [[$next_flop findITerm SI] getNet]
  foreach inst $ordered {
    join_pin $inst SI $chain_net
    set chain_net [[$inst findITerm QN] getNet]
  }
  join_pin $next_flop SI $chain_net
  puts $record "scan: [llength $ordered] flops of $module join the chain from [chain_of $next_flop] ahead of [$next_flop getName]"
}

# LEGALIZE
# Start cells are locked, so only the new cells move, inside the spine's
# group. Timing-driven global placement first moves the new cells from the
# places above, for timing as well as wire length.
proc lock_start {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name]} {
      if {[$inst getGroup] eq "NULL"} {
        $::group addInst $inst
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      lassign [dict get $::start $name] location status master
      $inst setPlacementStatus $status
      if {[$inst getLocation] ne $location} {
        error "start cell $name moved from $location to [$inst getLocation]"
      }
    }
  }
}

# Placement's timing passes and repair keep to the patch: start cells and
# the start nets that the patch left alone are not to be touched, so that
# the router keeps their wires.
proc hold_start {on} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]]} {
      $inst setDoNotTouch $on
    }
  }
  if {$on} {
    set ::held_nets {}
    foreach net [$::block getNets] {
      if {![dict exists $::touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend ::held_nets $net
      }
    }
  } else {
    foreach net $::held_nets {
      $net setDoNotTouch 0
    }
  }
}

# Sign-off holds test_mode constant in every mode, so no path from it is
# timed at speed there.
set_false_path -setup -from [get_ports test_mode]
hold_start 1
lock_start
global_placement -incremental -timing_driven -keep_resize_below_overflow 0
detailed_placement
release_start

# REPAIR
# Synthesis sized the new cells for ideal wires. Repair sizes and buffers
# them on their placement, with the start held as above.
lock_start
proc worst_slack {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}
proc slack_line {label} {
  return [format "%s: setup %.1f ps at SS, hold %.1f ps at FF" $label [worst_slack slow max] [worst_slack fast min]]
}
puts $record [slack_line "new cells placed"]
set patch_repair_options {}
stage_hook eco/patch
repair_timing -setup -setup_margin $eco_setup_margin {*}$patch_repair_options
repair_timing -hold -hold_margin $hold_margin
hold_start 0
dict for {name inst} $added {
  if {[catch {$inst getName}]} {
    dict unset added $name
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    if {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 2]} {
      error "repair resized the start cell $name"
    }
  } elseif {![dict exists $added $name]} {
    dict set added $name $inst
  }
}
lock_start
detailed_placement
release_start
check_placement -verbose
puts $record [slack_line "repaired"]

# ROUTE GUIDES
# Nets whose pins changed lose their wires and get new guides.
dict for {name inst} $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      mark $net
    }
  }
}
dict for {name net} $touched {
  if {[catch {$net getWire} wire]} {
    dict unset touched $name
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose

# RECORD
puts $record "added [dict size $added] cells, removed [llength $removed], nets with new pins [dict size $touched]"
foreach name [lsort [dict keys $added]] {
  set inst [dict get $added $name]
  lassign [$inst getLocation] x y
  puts $record [format "added %s %s at %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort $removed] {
  puts $record "removed $name"
}
dict for {net flops} $leaves {
  puts $record "clock leaf $net: [join $flops { }]"
}
foreach bterm [$block getBTerms] {
  if {![string match scan_aon_in* [$bterm getName]]} {
    continue
  }
  set count 0
  set net [$bterm getNet]
  set clocks {}
  while {$net ne "NULL"} {
    set next [scan_next $net]
    if {$next eq "NULL"} {
      break
    }
    set inst [$next getInst]
    while {![[$inst getMaster] isSequential]} {
      set next [scan_next [[$inst findITerm Y] getNet]]
      set inst [$next getInst]
    }
    incr count
    dict set clocks [clock_source [$inst findITerm CLK]] 1
    set net [[$inst findITerm QN] getNet]
  }
  regexp {\[(\d+)\]} [$bterm getName] -> chain
  puts $record "scan chain $chain: $count flops on [join [dict keys $clocks] ,]"
}
close $record

write_db $::env(BUILD_DIR)/$output.odb
write_def $::env(BUILD_DIR)/$output.def
estimate_parasitics -global_routing
report_stage $block $output
