set input 9_detail_route
set tree_built 1
source $::env(FLOW_DIR)/common/load_corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# DATABASE
write_db $::env(BUILD_DIR)/10_final.odb
write_def $::env(BUILD_DIR)/10_final.def

# NETLIST
# Taps and fill have no function, so the netlist leaves them out.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(BUILD_DIR)/10_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/10_final.spef
read_spef $::env(BUILD_DIR)/10_final.spef
report_stage $block 10_final
report_clock_skew >> $::env(BUILD_DIR)/reports/10_final.rpt
