source $::env(FLOW_DIR)/common/liberty.tcl

# HIERARCHY
# The top and the tile's eight copies, each level with its own parasitics.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nbic_top

set tiles [get_cells -quiet -filter "ref_name == nbic_tile" *]
if {[llength $tiles] != 8} {
  puts "FAIL: [llength $tiles] instances of nbic_tile in the top"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# CONSTRAINTS
# The functional mode with both trees built, so that the slews at the
# clock pins are those of the trees.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdf -divider / -digits 4 $::env(SDF)
puts "delays of [llength [get_cells -hierarchical *]] cells at $corner written to $::env(SDF)"
