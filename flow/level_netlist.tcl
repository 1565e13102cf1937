set input $::env(STAGE)
if {$input ni {1_floorplan 2_global_place 3_scan_stitch 4_detail_place}} {
  set tree_built 1
}
source $::env(FLOW_DIR)/common/load.tcl

# A net that bears a port's name without reaching the port would be read
# back from the SPEF as the port's net, so it is renamed first. Stitching
# leaves such nets behind the scan outputs' former tie cells.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[regsub -all {\W} [$net getName] _]loose"
  }
}

# PARASITICS
# A routed database is extracted, a placed one estimated, so that the level
# can be timed with its SPEF either way.
if {[info exists ::env(SPEF)]} {
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
  }
  puts "parasitics of $input: [expr {$routed ? {extracted} : {estimated from placement}}]"
}

# NETLIST
# Taps, fillers and end caps have no function and no model.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(NETLIST)
