set input 11_eco_patch
set output 12_eco_route
set tree_built 1
source $::env(FLOW_DIR)/common/load_corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# DETAILED ROUTE
# The patch's nets have guides from its incremental global route, and the
# router keeps the wires of the others where it can.
file mkdir $::env(BUILD_DIR)/reports
set detail_route_options {}
stage_hook top/detail_route
set drc_report $::env(BUILD_DIR)/reports/${output}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$detail_route_options

proc route_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
for {set call 2} {$call <= 3 && [route_markers $drc_report] > 0} {incr call} {
  puts "detailed route call $call: [route_markers $drc_report] markers left"
  detailed_route -output_drc $drc_report -verbose 1 {*}$detail_route_options
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/$output.odb
write_def $::env(BUILD_DIR)/$output.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage $block $output
