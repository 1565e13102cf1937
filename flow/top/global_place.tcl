set input 1_floorplan
source $::env(FLOW_DIR)/common/load.tcl

# Timing-driven placement would also buffer and size the netlist on its
# rough placement: 6,223 cells at the top in release 1.0. The repairs after
# placement buffer what the placed design needs: 2,138 timing-repair cells
# and 3,904 repeaters on the same netlist, against 6,223 and 1,295, with
# setup at global route +68 ps against +23 ps on the same clock tree.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# The partial blockage where the wires cross column 1 guides global
# placement alone. Legalization does not read it, and a DEF cannot hold a
# blockage that is both soft and partial, so it goes here.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

write_db $::env(BUILD_DIR)/2_global_place.odb
write_def $::env(BUILD_DIR)/2_global_place.def
