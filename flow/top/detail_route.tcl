set input 8_global_route
set tree_built 1
source $::env(FLOW_DIR)/common/load_corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# ENTRY
# Detailed routing gains back only 20 to 45 ps on this kit, so it starts
# only from a global route that nearly meets setup. The flow's constraints
# leave test_mode and the scan enables free with the budget of a stream
# port, while every sign-off mode holds them constant or times them at
# 10 ns, so paths from these pins do not count here.
estimate_parasitics -global_routing
set test_pins [get_ports {test_mode scan_en_aon scan_en_tile}]
set starts [concat [all_registers -clock_pins] \
  [lmap port [all_inputs] {expr {$port in $test_pins ? [continue] : $port}}]]
set worst [lindex [find_timing_paths -path_delay max -from $starts -sort_by_slack -group_path_count 1] 0]
set entry_slack [get_property $worst slack]
puts [format "entry: setup slack %.1f ps on paths that sign-off times at speed" $entry_slack]
if {$entry_slack < $route_slack_floor} {
  error [format "setup slack %.1f ps at global route is below the floor of %.1f ps" $entry_slack $route_slack_floor]
}

# DETAILED ROUTE
file mkdir $::env(BUILD_DIR)/reports
set detail_route_options {}
stage_hook top/detail_route
detailed_route -output_drc $::env(BUILD_DIR)/reports/9_route_drc.rpt -verbose 1 {*}$detail_route_options

# A further call goes on from the wires that the last one left, and has
# closed what one call could not where the wires cross column 1.
set route_calls 3
proc route_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
for {set call 2} {$call <= $route_calls && [route_markers $::env(BUILD_DIR)/reports/9_route_drc.rpt] > 0} {incr call} {
  puts "detailed route call $call: [route_markers $::env(BUILD_DIR)/reports/9_route_drc.rpt] markers left"
  detailed_route -output_drc $::env(BUILD_DIR)/reports/9_route_drc.rpt -verbose 1 {*}$detail_route_options
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's patches are dropped by extraction, so the database is written
# before timing is read on extracted wires.
write_db $::env(BUILD_DIR)/9_detail_route.odb
write_def $::env(BUILD_DIR)/9_detail_route.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage $block 9_detail_route
