source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# KIT TIMING VIEWS
# From the clock tree on, setup is repaired at the slow corner and hold at
# both, so the two corners are loaded together.
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    set lib_dir $platform_dir/lib/NLDM
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty -corner $corner [string map [list CORNER $kit_corner] $lib]
    }
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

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

proc stage_hook {name} {
  if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/$name.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOK_DIR)/$name.tcl]
  }
}
