source $::env(FLOW_DIR)/common/liberty.tcl
set mode $::env(NBIC_MODE)
set faults 0

proc fail {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

# HIERARCHY
# Liberty alone is read, so the tile links as its own netlist and not as
# the abstract that the top was placed with.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nbic_top

set tiles [get_cells -quiet -filter "ref_name == nbic_tile" *]
if {[llength $tiles] == 0} {
  fail "no instance of nbic_tile in the top"
}

# PARASITICS
# One file for the top and the tile's file once for each of its copies.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# CONSTRAINTS
# Both levels have their built or estimated trees, so clocks propagate and
# the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRA_SDC)]} {
  foreach sdc $::env(EXTRA_SDC) {
    read_sdc $sdc
  }
}

# ANNOTATION
# Nets without loads and constants from tie cells are left out of the SPEF,
# and have no timing. Every other driver must have parasitics.
proc is_constant {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match TIE* $cell]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      return 0
    }
    set input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $pin] != 1} {
      return 0
    }
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    if {[is_constant $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  }
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} {
    lappend unannotated $name
  }
}
foreach name [lrange $unannotated 0 9] {
  puts "unannotated driver $name"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] driven nets have no parasitics"
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "flat timing %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d tiles, %d unannotated" \
  $corner $mode $setup $setup_tns $hold $hold_tns [llength $tiles] [llength $unannotated]]
foreach {side slack} [list setup $setup hold $hold] {
  if {$slack > 1e6} {
    fail "$side: no path is timed"
  } elseif {$slack < 0} {
    fail [format "%s: worst slack %.1f ps" $side $slack]
  }
}

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $report

if {$faults} {
  puts "flat timing $corner $mode: $faults failed"
  exit 1
}
puts "flat timing $corner $mode: passed"
