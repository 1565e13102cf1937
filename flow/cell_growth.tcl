source $::env(FLOW_DIR)/common/lef.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# KINDS
# Cells that the flow adds are known by the names that each step gives
# them. Everything else came from synthesis, resized or not.
set kinds {
  taps           {}
  port_buffers   {input_* output_* input[0-9]* output[0-9]*}
  clock_tree     {clkbuf_* clkload* cts_* reg_clk_delay* tile_clk_trunk* tree_clk_delay* u_tile*_clk_buf* u_tile*_clk_delay*}
  hold_buffers   {hold[0-9]*}
  repeaters      {split[0-9]* wire[0-9]* max_length[0-9]* load_slew[0-9]* max_cap[0-9]* fanout[0-9]*}
  timing_repair  {rebuffer[0-9]* gate_clone[0-9]* clone[0-9]* sizeup*}
  synthesis      {}
}
set counts {}
foreach {kind patterns} $kinds {
  dict set counts $kind 0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr counts taps
    continue
  }
  set name [$inst getName]
  set found synthesis
  foreach {kind patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $kind
        break
      }
    }
    if {$found ne "synthesis"} {
      break
    }
  }
  dict incr counts $found
}

set total 0
dict for {kind count} $counts {
  incr total $count
}
set file [open $::env(REPORT) w]
dict for {kind count} $counts {
  puts $file [format "%-14s %7d  %5.1f %%" $kind $count [expr {100.0 * $count / $total}]]
}
puts $file [format "%-14s %7d" total $total]
close $file
puts [exec cat $::env(REPORT)]
