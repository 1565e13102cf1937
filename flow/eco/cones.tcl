source $::env(FLOW_DIR)/common/lef.tcl
source $::env(FLOW_DIR)/common/liberty.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/eco/settings.tcl

read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]

# REGISTERS OF THE START
# The released synthesis names every register that the start database
# holds, since the flow keeps register names. A Verilog escaped name
# becomes the database's name with its brackets escaped.
set start_registers {}
set netlist [open $::env(ECO_START_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(?:DFF|SDF)\S+\s+\\?(\S+)\s*\($} $line -> name]} {
    dict set start_registers [string map {[ \\[ ] \\]} $name] 1
  }
}
close $netlist

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# TARGETS
# New registers and the registers whose next state the patch rewrites.
set new_registers {}
set targets {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_registers $name]} {
    lappend new_registers $inst
    lappend targets $inst
  } elseif {[matches_any $name $eco_rewritten]} {
    lappend targets $inst
  }
}
set removed_registers {}
dict for {name _} $start_registers {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_registers $name
  }
}

# CONES
# Each target's data input is followed back through logic to registers,
# ports and tile pins, which the start database holds under the same names.
set cone {}
set boundary {}
set pending {}
foreach inst $targets {
  lappend pending [[$inst findITerm D] getNet]
}
set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net_name [$net getName]
  if {[dict exists $seen $net_name]} {
    continue
  }
  dict set seen $net_name 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq "NULL"} {
      error "cone net $net_name has no driver"
    }
    dict set boundary $net_name [list port [$driver getName]]
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set boundary $net_name [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $pin_net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
      if {[$iterm isInputSignal]} {
        lappend pending $pin_net
      }
    }
  }
  dict set cone [$inst getName] [list [$master getName] $pins]
}

# PATCH DESCRIPTION
file mkdir [file dirname $::env(ECO_CONES)]
set file [open $::env(ECO_CONES) w]
puts $file "# Written by flow/eco/cones.tcl from $::env(ECO_NETLIST)."
puts $file "set eco_new_registers \{"
foreach inst $new_registers {
  set pins {}
  foreach term {D CLK QN} {
    lappend pins $term [[[$inst findITerm $term] getNet] getName]
  }
  puts $file "  [list [$inst getName] [[$inst getMaster] getName] $pins]"
}
puts $file "\}"
puts $file "set eco_targets \{"
foreach inst $targets {
  puts $file "  [list [$inst getName] [[[$inst findITerm D] getNet] getName]]"
}
puts $file "\}"
puts $file "set eco_removed_registers [list $removed_registers]"
puts $file "set eco_cone \{"
dict for {name record} $cone {
  puts $file "  [list $name {*}$record]"
}
puts $file "\}"
puts $file "set eco_boundary \{"
dict for {name record} $boundary {
  puts $file "  [list $name $record]"
}
puts $file "\}"
close $file
puts "cones: [llength $targets] target registers ([llength $new_registers] new), [dict size $cone] cells,\
  [dict size $boundary] boundary nets, [llength $removed_registers] registers of the start gone"
