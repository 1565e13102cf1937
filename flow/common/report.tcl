# Cell counts, utilization and timing of a stage, into reports/STAGE.rpt.
proc report_stage {block stage} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set taps 0
  set flops 0
  set area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
      continue
    }
    # fill left out
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
    } else {
      incr cells
      if {[$master isSequential]} {
        incr flops
      }
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    set area [expr {$area + $inst_area}]
  }
  set placeable [expr {$core_area - $macro_area}]

  file mkdir $::env(BUILD_DIR)/reports
  set report $::env(BUILD_DIR)/reports/$stage.rpt
  set file [open $report w]
  puts $file [format "cells %d, of them registers %d, taps %d" $cells $flops $taps]
  puts $file [format "cell and tap area %.1f um2, core %.1f um2, blocks %.1f um2" $area $core_area $macro_area]
  puts $file [format "utilization %.1f %%" [expr {100.0 * $area / $placeable}]]
  puts $file [format "super-low threshold cells %.1f %%" [expr {100.0 * $slvt / max($cells, 1)}]]
  close $file
  report_worst_slack -max >> $report
  report_tns >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -format end -group_path_count 5 >> $report
  puts [exec head -10 $report]
}
