set input 7_cts
set tree_built 1
source $::env(FLOW_DIR)/common/load_corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# Sign-off holds test_mode constant in every mode, so no path from it is
# timed at speed there. The flow's constraints leave it free, and setup
# repair would otherwise spend itself on those paths.
set_false_path -setup -from [get_ports test_mode]

# GLOBAL ROUTE
# Signals and clocks stay at M7 and below, M8 and M9 carry the supplies.
# A route that ends with overflow stops the stage here.
file mkdir $::env(BUILD_DIR)/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set setup_repair_options {}
stage_hook top/global_route
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/8_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $::env(BUILD_DIR)/reports/8_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage $block 8_global_route

write_db $::env(BUILD_DIR)/8_global_route.odb
write_def $::env(BUILD_DIR)/8_global_route.def
