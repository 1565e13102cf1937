# ECO SYNTHESIS
# Release 1.1's synthesized netlist with the patch's logic edits, read from
# the same patch description (the cones of flow/eco/cones.tcl and the read
# fields of flow/eco/settings.tcl) and made as flow/eco/patch.tcl makes them
# on the layout: the new registers, the cone cells, the rewritten data
# inputs, the read data gates, the removed registers and the sweep of the
# dead start logic. Scan, clock tree and repair are the back end's and are
# left out, so new registers keep synthesis's plain flops. This is the
# netlist that the patched layout implements, and sign-off's equiv compares
# the layout with it. The stage then holds its edits to the patch record of
# the layout: the same cone and read cells added, and the same start cells
# removed wherever synthesis has them.
source $::env(FLOW_DIR)/common/lef.tcl
source $::env(FLOW_DIR)/common/liberty.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/eco/settings.tcl
source $::env(ECO_CONES)

read_verilog $::env(ECO_START_NETLIST)
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]

set added {}
set removed {}
set dead_nets {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc join_pin {inst term net} {
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $term"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc find_or_fail {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "release 1.1's synthesis has no instance $name"
  }
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc add_inst {master name} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no cell $master for $name"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  dict set ::added $name $inst
  return $inst
}

# NEW REGISTERS
# Synthesis's own flops under the register's name, as the new synthesis
# maps them.
set new_registers {}
foreach {name master pins} $eco_new_registers {
  set inst [add_inst $master $name]
  lappend new_registers $inst
  join_pin $inst QN [new_net eco_[dict get $pins QN]]
  join_pin $inst CLK [[$block findBTerm [dict get $pins CLK]] getNet]
}

# BOUNDARY
# Registers and tile pins keep their names in both syntheses; an input port
# is the port's own net.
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
      set bterm [$block findBTerm [lindex $anchor 1]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $anchor 1]"
      }
      set net [$bterm getNet]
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
  set inst [add_inst $master eco_$name]
  foreach {term synth_net} $pins {
    join_pin $inst $term [net_for $synth_net]
  }
}

foreach {name synth_net} $eco_targets {
  set inst [find_or_fail $name]
  set old [[$inst findITerm D] getNet]
  if {$old ne "NULL"} {
    lappend dead_nets $old
  }
  join_pin $inst D [net_for $synth_net]
}

# READ DATA
# The same gates as the layout's, under the same names.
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
  set inst [add_inst $master eco_read_$name]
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
foreach name $eco_removed_registers {
  set inst [find_or_fail $name]
  lappend dead_nets [[$inst findITerm D] getNet] [[$inst findITerm QN] getNet]
  lappend removed $name
  odb::dbInst_destroy $inst
}

# SWEEP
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
    if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      lappend dead_nets $pin_net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# AGAINST THE LAYOUT'S PATCH
# Every cell that the layout's patch added from the description is added
# here, and every start cell that it removed and synthesis has is removed
# here, and no other.
set layout_added {}
set layout_removed {}
set record [open $::env(ECO_PATCH_RECORD)]
while {[gets $record line] >= 0} {
  if {[regexp {^added (\S+) } $line -> name]} {
    dict set layout_added [string map {\\ {}} $name] 1
  } elseif {[regexp {^removed (\S+)$} $line -> name]} {
    dict set layout_removed [string map {\\ {}} $name] 1
  }
}
close $record
set start_names {}
set start_netlist [open $::env(ECO_START_NETLIST)]
while {[gets $start_netlist line] >= 0} {
  if {[regexp {^\s*[A-Za-z]\w*_ASAP7_75t_\w+\s+\\?(\S+)\s*\($} $line -> name]} {
    dict set start_names $name 1
  }
}
close $start_netlist

# A cone cell that the layout lacks was taken out by the patch stage's
# repair, which this netlist leaves out; it is listed.
set faults {}
set repaired_away {}
dict for {name inst} $added {
  if {![dict exists $layout_added [string map {\\ {}} $name]]} {
    if {[string match eco_* $name]} {
      lappend repaired_away $name
    } else {
      lappend faults "added $name, which the layout's patch did not add"
    }
  }
}
puts "cone cells that the layout's repair took out: [llength $repaired_away] ([join $repaired_away { }])"
set plain_added {}
dict for {name inst} $added {
  dict set plain_added [string map {\\ {}} $name] 1
}
dict for {name _} $layout_added {
  if {([string match eco_* $name] || [regexp {^u_} $name]) && ![dict exists $plain_added $name]} {
    lappend faults "the layout's patch added $name, which is missing here"
  }
}
set plain_removed {}
foreach name $removed {
  dict set plain_removed [string map {\\ {}} $name] 1
}
foreach name $removed {
  if {![dict exists $layout_removed [string map {\\ {}} $name]]} {
    lappend faults "removed $name, which the layout's patch kept"
  }
}
set layout_only 0
dict for {name _} $layout_removed {
  if {[dict exists $start_names $name]} {
    if {![dict exists $plain_removed $name]} {
      lappend faults "the layout's patch removed $name, which is kept here"
    }
  } else {
    incr layout_only
  }
}
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults] > 0} {
  error "the ECO synthesis differs from the layout's patch in [llength $faults] cells"
}

write_verilog $::env(ECO_SYNTH_NETLIST)
puts "eco_synth: added [dict size $added] cells, removed [llength $removed] of release 1.1's synthesis;\
  the layout's patch removed $layout_only more that only the layout had (repair and buffers);\
  [llength $repaired_away] cone cells taken out by the layout's repair; [llength [$block getInsts]] cells in all"
