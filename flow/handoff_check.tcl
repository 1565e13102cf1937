source $::env(FLOW_DIR)/common/lef.tcl
read_def $::env(DEF)
source $::env(FLOW_DIR)/common/liberty.tcl
read_spef $::env(SPEF)
source $::env(FLOW_DIR)/handoff_figures.tcl
set faults 0

proc fail {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

# HAND-OFF CONSTRAINTS
# Every file that they source must lie in the hand-off folder. A file
# outside it is refused, so that it cannot stand in for one that is missing.
namespace eval handoff {
  variable folder [file normalize $::env(HANDOFF_FOLDER)]
  variable outside {}
}
rename source ::handoff::source
proc source {args} {
  set file [file normalize [lindex $args end]]
  if {[string first $::handoff::folder/ $file] != 0} {
    lappend ::handoff::outside $file
    error "the hand-off constraints source $file"
  }
  uplevel 1 [list ::handoff::source {*}$args]
}
set ::env(NBIC_CORNER) $::env(CORNER)
set constraints $::handoff::folder/$::env(HANDOFF_LEVEL)_$::env(NBIC_MODE).sdc
if {[catch {read_sdc $constraints} message]} {
  fail "reading the hand-off constraints: $message"
}
rename source {}
rename ::handoff::source ::source
foreach file [lsort -unique $::handoff::outside] {
  fail "the constraints source $file, outside $::handoff::folder"
}
if {[namespace exists ::clock_arrival]} {
  fail "the sign-off SDC helper was read"
}
if {$faults} {
  exit 1
}

# AGAINST THE SOURCE SDC
# The constraints as the timer holds them must be the same line for line,
# apart from the header with its date, and so must the slack at every port.
set out $::env(CHECK_DIR)
set reference $::env(REFERENCE_DIR)
file mkdir $out
write_sdc $out/effective.sdc
port_figures $out/ports.tsv

proc body {file} {
  set channel [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^#}]
  close $channel
  return $lines
}

set handed [body $out/effective.sdc]
set source [body $reference/effective.sdc]
set constraint_lines [llength $source]
if {[llength $handed] != [llength $source]} {
  fail "the constraints hold [llength $handed] lines against [llength $source] from the source SDC"
}
set differing 0
foreach line $handed original $source {
  if {$line ne $original} {
    if {[incr differing] <= 5} {
      puts "  source:   $original\n  hand-off: $line"
    }
  }
}
if {$differing} {
  fail "$differing lines of the constraints differ from the source SDC"
}

set handed [body $out/ports.tsv]
set source [body $reference/ports.tsv]
set compared 0
set differing 0
set table [open $out/comparison.tsv w]
puts $table "port\tsetup source\tsetup hand-off\thold source\thold hand-off"
foreach line [lrange $handed 1 end] original [lrange $source 1 end] {
  if {$line eq "" && $original eq ""} continue
  lassign [split $line "\t"] port setup hold
  lassign [split $original "\t"] source_port source_setup source_hold
  puts $table "$port\t$source_setup\t$setup\t$source_hold\t$hold"
  incr compared
  if {$port ne $source_port || $setup ne $source_setup || $hold ne $source_hold} {
    if {[incr differing] <= 5} {
      puts "  $source_port $source_setup $source_hold against $port $setup $hold"
    }
  }
}
close $table
if {$differing} {
  fail "$differing of $compared ports have other slack than with the source SDC"
}
if {$faults} {
  exit 1
}
puts "handoff: $::env(HANDOFF_LEVEL) $::env(NBIC_MODE) $::env(CORNER): $constraint_lines constraint lines and the slack at $compared ports as with the source SDC"
