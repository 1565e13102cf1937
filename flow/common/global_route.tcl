set input 6_cts
set tree_built 1
source $::env(FLOW_DIR)/common/load_corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# GLOBAL ROUTE
# A route that ends with overflow stops the stage here, before any detailed
# routing is spent on it.
set_routing_layers -signal $signal_layers -clock $clock_layers
set setup_repair_options {}
set hold_repair_options {}
stage_hook global_route
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage $block 7_global_route

write_db $::env(BUILD_DIR)/7_global_route.odb
write_def $::env(BUILD_DIR)/7_global_route.def
