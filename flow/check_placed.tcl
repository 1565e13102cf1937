source $::env(FLOW_DIR)/common/liberty.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set faults 0

# CONSTRAINTS
# Every line of the SDC must find its objects; a warning while reading it
# means a constraint that matches nothing.
with_output_to_variable sdc_text {read_sdc $::env(SDC)}
set sdc_warnings [regexp -all -line {^.*WARNING.*$} $sdc_text]
if {$sdc_warnings} {
  puts $sdc_text
  puts "FAIL: $sdc_warnings warnings while reading $::env(SDC)"
  incr faults
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_text {check_setup -verbose}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  puts "FAIL: check_setup reports unclocked or unconstrained points"
  incr faults
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$loose < 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr loose
    }
  }
}
if {$loose} {
  puts "FAIL: $loose supply pins on no net"
  incr faults
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "FAIL: supply net [$net getName] is not one connected grid: $message"
    incr faults
  }
}

report_wns
report_tns
if {$faults} {
  puts "placed checks: $faults failed"
  exit 1
}
puts "placed checks: passed"
