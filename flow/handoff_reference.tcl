source $::env(FLOW_DIR)/common/lef.tcl
read_def $::env(DEF)
source $::env(FLOW_DIR)/common/liberty.tcl
read_spef $::env(SPEF)
source $::env(FLOW_DIR)/handoff_figures.tcl

# CONSTRAINTS OF THE MODE
# The SDC picks its reference pins while it is read, so the parasitics come
# first.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set out $::env(REFERENCE_DIR)
file mkdir $out
write_sdc $out/effective.sdc

# REFERENCE PINS
# One line for each clock that the SDC asks at_mean_arrival for, with the
# register that its port budgets count from, or - where there is none.
set source [open $::env(SDC)]
set calls [regexp -all -inline {\[at_mean_arrival\s+([^\s\]]+)\]} [read $source]]
close $source
set clocks {}
foreach {call clock} $calls {
  lappend clocks $clock
}
if {![llength $clocks]} {
  error "handoff: $::env(SDC) never calls at_mean_arrival"
}

set effective [open $out/effective.sdc]
set found {}
foreach line [split [string map [list "\\\n" " "] [read $effective]] "\n"] {
  if {[regexp {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> clock braced bare]} {
    dict set found $clock $braced$bare 1
  }
}
close $effective

set table [open $out/reference.tsv w]
foreach clock [lsort -unique $clocks] {
  set pins [expr {[dict exists $found $clock] ? [dict keys [dict get $found $clock]] : {}}]
  if {[llength $pins] > 1} {
    error "handoff: the budgets on $clock count from [llength $pins] registers: $pins"
  }
  set pin [expr {[llength $pins] ? [lindex $pins 0] : "-"}]
  puts $table "$::env(NBIC_MODE)\t$::env(CORNER)\t$clock\t$pin"
  puts "handoff: $::env(NBIC_MODE) $::env(CORNER) $clock counts from $pin"
}
close $table

port_figures $out/ports.tsv
