set input 4_detail_place
source $::env(FLOW_DIR)/common/load.tcl

# ESTIMATED TREE
# The tree is built on the placed design to time it with a propagated clock
# and to give the block's views an insertion delay. Clock tree synthesis
# proper runs again on the placed database later.
estimate_parasitics -placement
set clock_tree_options {}
stage_hook clock_estimate
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] {*}$clock_tree_options
detailed_placement
check_placement

write_db $::env(BUILD_DIR)/5_clock_estimate.odb
write_def $::env(BUILD_DIR)/5_clock_estimate.def
