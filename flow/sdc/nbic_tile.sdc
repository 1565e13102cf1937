# Sign-off names the mode in NBIC_MODE. Without it these are the flow's
# constraints: functional clock, test inputs free, so that shift paths get
# hold repair as well.
set mode [expr {[info exists ::env(NBIC_MODE)] ? $::env(NBIC_MODE) : "flow"}]
if {$mode ni {flow func shift capture}} {
  error "nbic_tile.sdc: no mode $mode"
}

source /opt/signoff/sdc.tcl

# CLOCK
set period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODES
if {$mode eq "func"} {
  # Functional operation keeps the scan muxes and clock-gate test enables off.
  set_case_analysis 0 [get_ports test_mode]
  # Scan enable is low outside test.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Scan shift runs with test mode set.
  set_case_analysis 1 [get_ports test_mode]
  # Every scan flop takes its scan input while shifting.
  set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "capture"} {
  # Capture keeps test mode set. The scan enable stays free because
  # launch-off-shift drops it between the last shift edge and the capture
  # edge, so its own paths are timed at speed here.
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, because a view would count the
# clock driver into every arc.
if {![info exists ::env(NBIC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SPINE INTERFACE
# Every port is launched or captured by a register in the spine. The spine's
# share is 500 ps, or 700 ps for the reset from the sequencer and for the
# coefficient readback, which cross the spine to its west end.
set outside [at_mean_arrival clk]
set near_inputs [get_ports {in_* err_* cfg_* seed_* test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs
set_input_delay {*}$outside -max 700 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set near_outputs [get_ports {out_data* out_valid scan_out*}]
set_output_delay {*}$outside -max 500 $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs
set_output_delay {*}$outside -max 700 [get_ports coef_*]
set_output_delay {*}$outside -min 0 [get_ports coef_*]
