set input 6_grid
source $::env(FLOW_DIR)/common/load_corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# Sign-off holds test_mode constant in every mode, so no path from it is
# timed at speed there. The flow's constraints leave it free, and setup
# repair would otherwise spend itself on those paths.
set_false_path -setup -from [get_ports test_mode]

# CLOCK TREE
# clk enters at the west end of the spine and runs along it to the top's
# registers. The eight tile clock pins are hung on that tree once it is
# built (flow/top/tile_clock.tcl). reg_clk gets its own small tree at the
# west end, and the builder holds the two trees together where registers of
# both clocks meet.
source $::env(FLOW_DIR)/top/tile_clock.tcl
::tile_clock::detach $block $tile_master
estimate_parasitics -placement
set clock_tree_options {}
set setup_repair_options {}
stage_hook top/cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] {*}$clock_tree_options

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TILE CLOCK PINS
# Each tile's registers come to the mean arrival of the top's registers.
::tile_clock::attach $block $tile_clock_buffer $tile_clock_delay_cell $tile_clock_step \
  [string map {CORNER SS} $::env(BLOCK_LIBS)]
detailed_placement
estimate_parasitics -placement

# REGISTER CLOCK DELAY
# The registers of clk are clocked behind the delay that the tile trunk
# needs at their root, while reg_clk reaches only the west end and comes
# out far earlier, so every crossing would need hold cells. Buffers at the
# root of reg_clk delay it to the mean arrival of clk at the slow corner.
set reg_clk_net [get_nets -of_objects [get_ports reg_clk]]
set pin_box [[[$block findBTerm reg_clk] getBPins] getBBox]
set location [list [expr {[$pin_box xMax] / double([$block getDbUnitsPerMicron]) + 1.0}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
set delay_stages 0
while {[mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow] > $reg_clk_step / 2} {
  insert_buffer -buffer_cell $reg_clk_delay_cell -net [get_full_name $reg_clk_net] -location $location \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  estimate_parasitics -placement
  incr delay_stages
}
puts [format "reg_clk delayed by %d stages: mean arrival %.1f ps against %.1f ps of clk" $delay_stages \
  [mean_clock_arrival reg_clk slow] [mean_clock_arrival clk slow]]

# The SDC is read again so that the port budgets move to the mean arrival
# at the registers that the tree now gives.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SCAN ORDER
# The always-on chains are ordered again along the tree's leaves, so that
# shift paths need fewer hold cells (flow/common/scan_reorder.tcl).
source $::env(FLOW_DIR)/common/scan_reorder.tcl
::scan_reorder::run $block $scan_not_last

# REPAIR
# Setup at the slow corner, hold at both.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $block 7_cts
report_clock_skew >> $::env(BUILD_DIR)/reports/7_cts.rpt

# Clock arrival at each tile pin against the mean at the top's registers.
set report [open $::env(BUILD_DIR)/reports/7_cts_tiles.rpt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set pin [get_pins [$inst getName]/clk]
    puts $report [format "%s/clk %.1f ps" [$inst getName] [get_property $pin arrival_max]]
  }
}
close $report

write_db $::env(BUILD_DIR)/7_cts.odb
write_def $::env(BUILD_DIR)/7_cts.def
