set input 3_scan_stitch
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

# REPAIR
# The scan enable and the resets reach every flop, so they get their buffer
# trees here, where the placement is known.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $block 4_detail_place

write_db $::env(BUILD_DIR)/4_detail_place.odb
write_def $::env(BUILD_DIR)/4_detail_place.def
