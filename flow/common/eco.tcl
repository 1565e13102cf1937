set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set tree_built 1
source $::env(FLOW_DIR)/common/load_corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# Sign-off holds test_mode constant in every mode, so no path from it is
# timed at speed there; the flow's constraints leave it free.
set_false_path -setup -from [get_ports test_mode]
set report_file $::env(BUILD_DIR)/reports/${output}_repairs.rpt
file mkdir $::env(BUILD_DIR)/reports

proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_line {label} {
  set line [format "%s: setup %.2f ps at SS, hold %.2f ps at FF" $label \
    [worst_slack slow max] [worst_slack fast min]]
  puts $line
  return $line
}

# SIGN-OFF PARASITICS
# Each corner reads the SPEF that sign-off extracted from the routed
# database, so that repair sees what sign-off sees. Nets that repair
# changes are estimated from their placement.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
set lines [list [slack_line "before repair"]]

set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
# Hold repair pads every endpoint near its margin once it runs, so each
# repair runs only where sign-off's view misses its margin.
repair_design
set setup_repair_options {}
stage_hook eco
if {[worst_slack slow max] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_repair_options
}
if {[worst_slack fast min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# OUTPUT PORTS
# Sign-off asks for a buffer or a pad between logic and every port; it takes
# registers, buffers and inverters as such. An output that other logic
# drives directly gets a buffer beside its pin, in its driver's cell group. (In release 1.0 a hold buffer stood before the top's
# tile_rail_en by chance; in release 1.1 an OR gate drove it.)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]] ||
      [$master isSequential]} {
    continue
  }
  if {![info exists port_buffer]} {
    error "eco: output [$bterm getName] has no buffer, and the settings name no port_buffer"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, 1.0), [[$block getDieArea] xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, 1.0), [[$block getDieArea] yMax] / double($dbu) - 1.0)}]
  # Brackets of a bus port are left out of the new names, because the power
  # analysis cannot match an escaped instance name to its parasitics.
  set port_name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name output_$port_name -net_name output_$port_name]
  if {[catch {$buffer getName} name]} {
    set name [get_name $buffer]
  }
  if {[$driver getGroup] ne "NULL"} {
    [$driver getGroup] addInst [$block findInst $name]
  }
  puts "output port [$bterm getName]: buffer $name after [$driver getName] ([$master getName])"
}

# LEGALIZE
# Cells that repair left alone are locked, so only new and resized cells
# move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
    if {[$inst getLocation] ne [lindex [dict get $start $name] 1] && $inst ni $changed} {
      lappend changed $inst
    }
  }
}
set removed 0
dict for {name record} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
lappend lines [format "repair: %d cells added or resized or moved, %d removed" [llength $changed] $removed]
puts [lindex $lines end]

# ROUTE
# Every net at a changed cell loses its wires and is routed again, and so
# does a net that a buffer insertion has already left without wires. Nets
# that lost a cell keep their guides from the incremental global route.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Markers that the router left are counted, and routing goes on from the
# wires that it left around them.
set route_markers 0
if {[file exists $::env(ECO_ROUTE_DRC)]} {
  set drc [open $::env(ECO_ROUTE_DRC)]
  set route_markers [regexp -all -line {^violation type:} [read $drc]]
  close $drc
}
lappend lines [format "router markers before repair: %d" $route_markers]

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
if {[dict size $touched] > 0 || $removed > 0 || $route_markers > 0} {
  detailed_route -output_drc $::env(BUILD_DIR)/reports/${output}_route_drc.rpt -verbose 1
  stage_hook eco_route_end
  set antenna_violations [check_antennas -report_file $::env(BUILD_DIR)/reports/${output}_antenna.rpt]
  if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after the repair's routing"
  }
}
lappend lines [format "route: %d nets routed again" [dict size $touched]]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL VIEWS
write_db $::env(BUILD_DIR)/$output.odb
write_def $::env(BUILD_DIR)/$output.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(BUILD_DIR)/$output.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$output.spef
read_spef -corner slow $::env(BUILD_DIR)/$output.spef
read_spef -corner fast $::env(BUILD_DIR)/$output.spef
lappend lines [slack_line "after repair"]

report_stage $block $output
report_clock_skew >> $::env(BUILD_DIR)/reports/$output.rpt
report_check_types -max_slew -max_capacitance -violators >> $::env(BUILD_DIR)/reports/$output.rpt
set file [open $report_file w]
puts $file [join $lines "\n"]
close $file
