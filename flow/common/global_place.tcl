set input 1_floorplan
source $::env(FLOW_DIR)/common/load.tcl

if {$buffer_inputs} {
  buffer_ports -inputs
}

# Timing-driven placement would also buffer and size the netlist on its
# rough placement. It is left alone here: those cells came to 1,085 a tile
# (release 1.0), and the repairs after placement buffer only what the
# placed design needs.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

write_db $::env(BUILD_DIR)/2_global_place.odb
write_def $::env(BUILD_DIR)/2_global_place.def
