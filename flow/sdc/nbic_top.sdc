# Sign-off names the mode in NBIC_MODE. Without it these are the flow's
# constraints: functional clocks, test inputs free, so that shift paths get
# hold repair as well.
set mode [expr {[info exists ::env(NBIC_MODE)] ? $::env(NBIC_MODE) : "flow"}]
if {$mode ni {flow func bypass shift capture}} {
  error "nbic_top.sdc: no mode $mode"
}

source /opt/signoff/sdc.tcl

# CLOCKS
# reg_clk comes from the board at half the rate of clk, with rising edges
# together, so paths between the two are timed as synchronous.
set clk_period [expr {$mode eq "shift" ? 10000 : 1250}]
set reg_period [expr {$mode eq "shift" ? 10000 : 2500}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODES
if {$mode in {func bypass}} {
  # Functional operation keeps the sequencer overrides and clock-gate test
  # enables off.
  set_case_analysis 0 [get_ports test_mode]
  # Both scan enables are low outside test.
  set_case_analysis 0 [get_ports {scan_en_aon scan_en_tile}]
  # Their pipeline registers load the low pins every cycle, so they are low
  # too. The flops drive only QN, the complement.
  set_case_analysis 1 [get_pins {scan_en_aon_q*/QN scan_en_tile_q*/QN}]
}
if {$mode eq "bypass"} {
  # Tiles off: the sequencer's clamp register stays high, so every clamp
  # holds its tile output at 0. Its flop drives only QN, the complement.
  set_case_analysis 0 [get_pins {u_sequencer.clamp_q*/QN}]
  # Tiles off: the bypass register stays high, so every pair's output select
  # takes the bypass line. QN is again the complement.
  set_case_analysis 0 [get_pins {u_sequencer.bypass_q*/QN}]
}
if {$mode eq "shift"} {
  # Scan shift runs with test mode set, which opens the clamps.
  set_case_analysis 1 [get_ports test_mode]
  # Both domains shift. The scan-enable pipeline registers stop the constant,
  # so the enable trees behind them stay timed.
  set_case_analysis 1 [get_ports {scan_en_aon scan_en_tile}]
}
if {$mode eq "capture"} {
  # Capture keeps test mode set.
  set_case_analysis 1 [get_ports test_mode]
  # The scan enables are low at the pins. Their pipeline registers launch the
  # falling edge, so the enable trees behind them are still timed at speed.
  set_case_analysis 0 [get_ports {scan_en_aon scan_en_tile}]
}

# DRIVERS AND LOADS
if {![info exists ::env(NBIC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PAIR STREAMS
set symbol_clock [at_mean_arrival clk]
set stream_in [get_ports {pair*_in_* pair*_err_*}]
set stream_out [get_ports pair*_out_*]
set_input_delay {*}$symbol_clock -max 500 $stream_in
set_input_delay {*}$symbol_clock -min 0 $stream_in
set_output_delay {*}$symbol_clock -max 500 $stream_out
set_output_delay {*}$symbol_clock -min 0 $stream_out

# POWER AND TEST PINS ON CLK
set clk_in [get_ports {test_mode scan_en_aon scan_en_tile}]
set clk_out [get_ports tile_rail_en]
set_input_delay {*}$symbol_clock -max 500 $clk_in
set_input_delay {*}$symbol_clock -min 0 $clk_in
set_output_delay {*}$symbol_clock -max 500 $clk_out
set_output_delay {*}$symbol_clock -min 0 $clk_out
# test_mode forces the rail enable through the sequencer's override. Every
# sign-off mode holds test_mode constant, so this port-to-port path is never
# timed there, and the flow leaves it out as well.
if {$mode eq "flow"} {
  set_false_path -from [get_ports test_mode] -to [get_ports tile_rail_en]
}

# SCAN DATA
# Each chain's ports are timed on the clock of its flops. The last chain of
# the always-on domain holds the register port's flops on reg_clk.
set scan_data_in [get_ports {scan_aon_in* scan_tile_in*}]
set scan_data_out [get_ports {scan_aon_out* scan_tile_out*}]
set scan_clk_in [get_ports {scan_aon_in[0] scan_aon_in[1] scan_aon_in[2] scan_tile_in*}]
set scan_clk_out [get_ports {scan_aon_out[0] scan_aon_out[1] scan_aon_out[2] scan_tile_out*}]
set_input_delay {*}$symbol_clock -max 500 $scan_clk_in
set_input_delay {*}$symbol_clock -min 0 $scan_clk_in
set_output_delay {*}$symbol_clock -max 500 $scan_clk_out
set_output_delay {*}$symbol_clock -min 0 $scan_clk_out
# Scan data moves only while shifting, at 10 ns, which is four cycles of
# reg_clk and eight of clk, so four cycles are allowed on both. Outside shift a scan flop passes SI only with its enable
# high, and launch-off-shift capture drops the enable before the capture
# edge, which the scan simulation asserts at each chain's first and last
# flop. The kit's scan flops time SI whatever the enable, so without this the
# 330 um from the west pins to column 3 would be held to 1.25 ns. The flow
# keeps hold on them for shift.
if {$mode in {func bypass capture}} {
  set_multicycle_path -setup 4 -from $scan_data_in
  set_multicycle_path -hold 3 -from $scan_data_in
  set_multicycle_path -setup 4 -to $scan_data_out
  set_multicycle_path -hold 3 -to $scan_data_out
} elseif {$mode eq "flow"} {
  set_false_path -setup -from $scan_data_in
  set_false_path -setup -to $scan_data_out
}

# REGISTER PORT
set register_clock [at_mean_arrival reg_clk]
set_input_delay {*}$register_clock -max 500 [get_ports {scan_aon_in[3]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_aon_in[3]}]
set_output_delay {*}$register_clock -max 500 [get_ports {scan_aon_out[3]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_aon_out[3]}]

set axi_in [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axi_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$register_clock -max 1250 $axi_in
set_input_delay {*}$register_clock -min 0 $axi_in
set_output_delay {*}$register_clock -max 1250 $axi_out
set_output_delay {*}$register_clock -min 0 $axi_out

# ASYNCHRONOUS INPUTS
# The resets and the rail-good status each enter a two-flop synchronizer in
# the domain named by their input delay. Only the wire to the first stage is
# bounded, to one clk period, and hold does not apply.
set async_in [get_ports {rst_n reg_rst_n tile_rail_good}]
set_input_delay 0 -clock clk [get_ports {rst_n tile_rail_good}]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 1250 -from $async_in
set_false_path -hold -from $async_in
