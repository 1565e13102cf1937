set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# REGISTERS
# Registers keep their names and polarity, also those that are constant or
# equal to others, so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL places stay, also one whose enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_delay max -group_path_count 5 > $out/checks.txt

# SUMMARY
set cells 0
set flops 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cells
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
    incr flops
  }
  if {[string match {*_SL} $master]} {
    incr slvt
  }
}

# The first path of the estimate is the latest one, with the layout's wires,
# tree and port buffers counted; the timer's figures take ideal wires.
set estimate [open $out/estimate.txt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimated_slack
close $estimate
set results [open $out/results.txt]
regexp {area ([0-9.]+)} [read $results] -> area
close $results

set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "area_um2 $area"
puts $summary "flops $flops"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
puts $summary "estimated_wns_ps [format %.1f $estimated_slack]"
puts $summary "ideal_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "ideal_tns_ps [format %.1f [total_negative_slack -max]]"
close $summary
