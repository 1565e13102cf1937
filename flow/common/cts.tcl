set input 4_detail_place
source $::env(FLOW_DIR)/common/load_corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# PORT BUFFERS
# Every port gets its own buffer. They are added here and not at global
# placement, because the scan outputs are wired only by the stitch.
if {$buffer_ports} {
  buffer_ports -inputs -outputs
  detailed_placement
}

# CLOCK TREE
estimate_parasitics -placement
set clock_tree_options {}
set setup_repair_options {}
set hold_repair_options {}
stage_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] {*}$clock_tree_options

# The SDC is read again so that the port budgets move to the mean arrival
# at the registers that the tree now gives.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SCAN ORDER
# The chains are ordered again along the tree's leaves, so that shift paths
# need fewer hold cells (flow/common/scan_reorder.tcl).
source $::env(FLOW_DIR)/common/scan_reorder.tcl
::scan_reorder::run $block $scan_not_last

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# LEGALIZE
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $block 6_cts
report_clock_skew >> $::env(BUILD_DIR)/reports/6_cts.rpt

write_db $::env(BUILD_DIR)/6_cts.odb
write_def $::env(BUILD_DIR)/6_cts.def
