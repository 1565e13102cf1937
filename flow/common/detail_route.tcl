set input 7_global_route
set tree_built 1
source $::env(FLOW_DIR)/common/load_corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# ENTRY
# Detailed routing gains back only 20 to 45 ps on this kit, so it starts
# only from a global route that nearly meets setup.
estimate_parasitics -global_routing
set entry_slack [sta::worst_slack -max]
if {$entry_slack < $route_slack_floor} {
  error [format "setup slack %.1f ps at global route is below the floor of %.1f ps" $entry_slack $route_slack_floor]
}

# DETAILED ROUTE
file mkdir $::env(BUILD_DIR)/reports
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -verbose 1
stage_hook detail_route

# ANTENNAS
set antenna_violations [check_antennas -report_file $::env(BUILD_DIR)/reports/antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after detailed routing"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's patches are dropped by extraction, so the database is written
# before timing is read on extracted wires.
write_db $::env(BUILD_DIR)/8_detail_route.odb
write_def $::env(BUILD_DIR)/8_detail_route.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage $block 8_detail_route
