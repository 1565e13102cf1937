set input [expr {[info exists ::env(ABSTRACT_INPUT)] ? $::env(ABSTRACT_INPUT) : "9_final"}]
set tree_built 1
source $::env(FLOW_DIR)/common/load.tcl

# One corner a session, because with two corners loaded the fast view takes
# the slow clock-to-output and hides hold misses at the top.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name ${design}_$corner $::env(BUILD_DIR)/${design}_$corner.lib

# The top routes only over the block on M7, so every layer up to the
# block's grid is closed.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$design.lef
}
