source $::env(FLOW_DIR)/common/lef.tcl
read_def $::env(DEF)
set block [ord::get_db_block]

# TARGET
set slvt_limit 35.0              ;# percent of the level's own cells

# COUNT BY FLAVOR
# Hardened blocks count at their own level, and taps, end caps, fillers and
# decaps are no logic.
set counts {R 0 L 0 SL 0}
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  } else {
    incr other
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]
if {$cells == 0} {
  puts "FAIL: no cells in $::env(DEF)"
  exit 1
}

set share {}
dict for {flavor count} $counts {
  lappend share [format "%s %d (%.1f %%)" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts "[$block getName]: $cells cells, [join $share {, }], $other of no flavor"

set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt > $slvt_limit} {
  puts [format "FAIL: super-low threshold cells are %.1f %% of %d, the limit is %.0f %%" $slvt $cells $slvt_limit]
  exit 1
}
puts [format "SLVT share: %.1f %%, passed" $slvt]
