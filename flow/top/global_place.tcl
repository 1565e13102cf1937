set input 1_floorplan
source $::env(FLOW_DIR)/common/load.tcl

global_placement -timing_driven -density $place_density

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
