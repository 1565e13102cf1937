# The tile's abstract closes every layer it uses a little beyond its edges,
# which on M5 also covers the outer end of each pin at the spine edge, so
# that no wire can reach a pin without crossing an obstruction. The top
# reads a copy in which the obstructions of M3 to M6 end at the tile's
# outline. The rails on M1 and M2 do reach past it, and keep theirs.
lassign $argv source target
set clipped_layers {M3 M4 M5 M6}

set input [open $source]
set lines [split [read $input] "\n"]
close $input

set written {}
set width ""
set height ""
set in_obstruction 0
set layer ""
set clipped 0
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    lappend written $line
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obstruction && $layer in $clipped_layers &&
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
      [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    incr clipped
  }
  lappend written $line
}
set output [open $target w]
puts -nonewline $output [join $written "\n"]
close $output
if {$width eq "" || $clipped == 0} {
  error "tile_abstract: no outline or no obstruction of [join $clipped_layers {, }] in $source"
}
puts "tile_abstract: $clipped obstructions held to the tile's outline of $width x $height um"
