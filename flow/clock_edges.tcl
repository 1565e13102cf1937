source $::env(FLOW_DIR)/common/lef.tcl
read_def $::env(DEF)
source $::env(FLOW_DIR)/common/liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# REGISTERS BY CLOCK EDGE
# A clock gate whose enable or test enable is held at 1 passes no rising
# edge in this timer, so in shift mode the registers behind it get none.
set rising 0
set none 0
set examples {}
foreach inst [get_cells *] {
  set pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$pin eq "" || ![string match {*DF*} [get_property $inst ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    incr rising
  } else {
    incr none
    if {[llength $examples] < 3} {
      lappend examples [get_full_name $inst]
    }
  }
}
if {$rising + $none == 0} {
  error "clock_edges: no register with a CLK pin in $::env(DEF)"
}

set gates 0
foreach inst [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set rise [get_property [get_pins [get_full_name $inst]/GCLK] arrival_max_rise]
  if {!([string is double -strict $rise] && abs($rise) < 1e6)} {
    incr gates
  }
}

set table [open $::env(OUT) w]
puts $table "$::env(NBIC_MODE)\t$rising\t$none\t$gates\t[join $examples { }]"
close $table
puts "clock_edges: $::env(NBIC_MODE) at $::env(CORNER): $rising registers with a rising clock edge, $none without, $gates clock gates passing none"
