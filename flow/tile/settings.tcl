set design nbic_tile

# FLOORPLAN
set utilization 0.57             ;# placed cells and taps over the core
set placement_growth 0.04        ;# taps and repair buffers over the scan netlist
set site asap7sc7p5t
set row_height 0.27
set x_step 0.432                 ;# common multiple of the site width and the M1, M3 and M5 pitches

# PINS
# Every signal pin sits on the north edge, which faces the spine in both rows.
# The clock pin is fixed at the middle of the edge. The streams and the
# configuration lie west of it, reset, test and scan pins and the
# coefficient readback east of it.
set pin_layer M5                 ;# vertical, for the north edge
set pin_spacing_tracks 2
set pin_gap 0.5                  ;# kept free on either side of clk
set pin_corner_margin 1.0        ;# kept free at both ends of the edge
set pins_west {in_data in_valid err_data err_valid out_data out_valid
  cfg_k cfg_mu cfg_fir_mu cfg_delay cfg_track cfg_adapt
  seed_a seed_valid seed_load}
set pins_east {rst_n test_mode scan_en scan_in scan_out coef_a coef_active}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25              ;# the kit allows 30 um from a tap

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7            ;# 5.4 left 0.304% of drop at a clock leaf buffer against the tile's 0.3%
set m5_strap_offset 1.35
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 2.7

# ROUTING
# M6 carries the grid straps, which are also the tile's supply pins. No
# signal is routed on M1: the router's M1 jogs and patches beside a pin
# leave its V0 narrower than the M1 above it (V0.M1.AUX.3 in the GDS).
set signal_layers M2-M5
set clock_layers M4-M5
set route_slack_floor -20        ;# ps of setup at global route below which detailed routing does not start

# PLACEMENT
set place_density 0.66
set buffer_inputs 0              ;# ports are buffered with the scan outputs, after the stitch
set buffer_ports 1               ;# every port, inputs and outputs, before the clock tree

# SCAN
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_exclude {}
set scan_not_last {}
set scan_lanes 4                 ;# columns that each chain snakes through

# CLOCK TREE
# The tree is estimated on the placed design first and then built for good.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set setup_margin 10              ;# ps kept at the slow corner for what routing may take
set hold_margin 6                ;# ps at both corners; the repair after routing keeps 4 ps by sign-off's parasitics

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}  ;# every threshold flavor, as the placer asks
