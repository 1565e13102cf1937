set input 1_floorplan
source $::env(FLOW_DIR)/common/load.tcl

if {$buffer_inputs} {
  buffer_ports -inputs
}

global_placement -timing_driven -density $place_density

write_db $::env(BUILD_DIR)/2_global_place.odb
write_def $::env(BUILD_DIR)/2_global_place.def
