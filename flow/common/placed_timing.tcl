set input 5_clock_estimate
set tree_built 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

estimate_parasitics -placement
report_stage $block placed_timing
report_clock_skew >> $::env(BUILD_DIR)/reports/placed_timing.rpt
