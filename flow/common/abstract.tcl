set input [expr {[info exists ::env(ABSTRACT_INPUT)] ? $::env(ABSTRACT_INPUT) : "9_final"}]
set tree_built 1
source $::env(FLOW_DIR)/common/load.tcl

# One corner a session, because with two corners loaded the fast view takes
# the slow clock-to-output and hides hold misses at the top.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name ${design}_$corner $::env(BUILD_DIR)/${design}_$corner.lib

# ABSTRACT
# The top routes only over the block on M7, so every layer up to the
# block's grid is closed. The bloated obstructions reach past the outline,
# over the ends of the pins at its edge, and the router then finds no way in
# to those pins. They are cut back to the outline, where the block's own
# metal ends. One corner writes it.
if {$corner eq "SS"} {
  set bloated $::env(BUILD_DIR)/${design}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated

  set source [open $bloated]
  set lines [split [read $source] "\n"]
  close $source

  set written {}
  set width ""
  set height ""
  set in_obstruction 0
  set clipped 0
  foreach line $lines {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      if {$width eq ""} {
        error "abstract: an obstruction comes before the block's size in $bloated"
      }
      set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
      incr clipped
    }
    lappend written $line
  }
  if {$clipped == 0} {
    error "abstract: no obstruction in $bloated"
  }

  set target [open $::env(BUILD_DIR)/$design.lef w]
  puts -nonewline $target [join $written "\n"]
  close $target
  puts "abstract: $clipped obstructions held to the outline of $width x $height um"
}
