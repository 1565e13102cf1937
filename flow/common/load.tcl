source $::env(FLOW_DIR)/common/liberty.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/$input.odb

# Behind a clock tree the port budgets count from the mean clock arrival,
# which the SDC finds only when it is told that the tree is built.
if {[info exists tree_built]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists tree_built]} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Options of the router's own for a step come from the hook folder that the
# tool settings name, so that these scripts keep to OpenROAD's commands.
proc stage_hook {name} {
  if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/$name.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOK_DIR)/$name.tcl]
  }
}
