set design nbic_top

# FLOORPLAN
# Sizes are in rows of 0.27 um and in steps of 0.432 um, so that the tiles
# sit on the top's rows and M5 tracks. Even row counts keep the rails of
# mirrored tiles in step.
set site asap7sc7p5t
set row_height 0.27
set x_step 0.432
set channel_steps 24             ;# 10.368 um between columns and at the east and west edges
set edge_rows 38                 ;# 10.26 um at the south and north edges
set spine_rows 74                ;# 19.98 um
set tile_halo 0.54               ;# rows stop this far from a tile
set tile_master nbic_tile

# PINS
# Pair streams on the south edge, each pair spread under its own half of
# its column. The rest enters the west end of the spine, clk on its centre
# line, the write side of the register port below it and the read side,
# power and test pins above it.
set pin_layer_south M5
set pin_layer_west M4
set pin_spacing_tracks 2
set pin_gap 0.5
set stream_ports {in_data in_valid err_data err_valid out_data out_valid}
set pins_below {rst_n reg_rst_n reg_clk
  s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid
  s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready tile_rail_en tile_rail_good irq}
set pins_above {test_mode scan_en_aon scan_en_tile scan_aon_in scan_aon_out scan_tile_in scan_tile_out
  s_axil_araddr s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# ROUTING
set signal_layers M1-M7
set clock_layers M4-M7

# PLACEMENT
# The top's own logic is held in the spine. Buffers that repair adds later
# may also use the channels.
set place_density 0.62
set buffer_inputs 1              ;# each input is buffered at its pin

# SCAN
# The scan-enable pipeline registers stay plain flops, and the scan flops of
# the top take the always-on enable from its register.
set scan_chains 4
set scan_in_port scan_aon_in
set scan_out_port scan_aon_out
set scan_enable_port scan_en_aon
set scan_enable_register scan_en_aon_q*
set scan_exclude {scan_en_aon_q* scan_en_tile_q*}
set scan_not_last {*first_stage*}
set scan_lanes 8

# CLOCK ESTIMATE
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
