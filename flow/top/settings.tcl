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
set spine_rows 80                ;# 21.6 um, for the wires that run the length of the spine
set tile_halo 0.54               ;# rows stop this far from a tile
set tile_rail_guard 0.027        ;# M1 and M2 kept off the rails that overhang a tile's south and north edges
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

# POWER GRID
# Rails and M5/M6 straps follow the tile's grid, in the spine and the
# channels. M7 carries only short straps that take M8 down onto M6, over
# each tile onto its supply pins and across the spine onto its own M6.
# M8 and M9 are meshes of narrow lines at close spacing, because the kit
# asks 1 um of space beside any wire 1 um wide or more. Over the tile rows
# they carry VDD_TILE and VSS, over the spine and the channels along the
# south and north edges VDD and VSS.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 2.7
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 2.7
set m7_strap_width 0.288
set m7_strap_spacing 0.256
set m7_strap_pitch 10.8
set m7_strap_offset 2.7
set mesh_width 0.48              ;# below 0.5 um, so that the lines may stand 0.06 um apart
set mesh_pitch 1.08              ;# one line of each net
set mesh_offset 0.3
set mesh_gap 0.5                 ;# between lines of two nets that meet end to end at a band's edge
set tile_bridge_step 8           ;# every eighth VDD_TILE line of M9 over a tile crosses the spine
set grid_halo 0.27              ;# core straps stop short of the tiles, whose own M5 straps reach past their edges

# BUMPS
# A 50 um array on M9 with a row on the spine's centre line and one 50 um
# above and below it. Columns run west to east. Over each tile one site
# carries VDD_TILE and the other VSS, in a checkerboard between the rows.
set bump_pitch 50.0
set bump_pad 20.0                ;# pad edge in um, fed over the M9 lines below it
set bump_feed_step 10.0          ;# um between feed points along a line under a pad
set bump_rows {
  north {VDD_TILE VSS VDD_TILE VSS VDD_TILE VSS VDD_TILE VSS}
  spine {VSS VDD VSS VDD VDD VSS VDD VSS}
  south {VSS VDD_TILE VSS VDD_TILE VSS VDD_TILE VSS VDD_TILE}
}

# ROUTING
# M8 and M9 carry only supplies. No signal is routed on M1, as in the tile.
set signal_layers M2-M7
set clock_layers M4-M7

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# PLACEMENT
# The top's own logic is held in the spine. Buffers that repair adds later
# may also use the channels.
# Partial blockages, as {left right percent}: um of the spine where the
# register file's and the scanner's wires cross the pair slices of column 1,
# and the share of the rows there that cells may fill. The second step
# keeps the cells that the first pushes out from piling up at its edge
# (check_routability on the global route: 816 tracks over 115% of what
# detailed routing fills, against 1,929 behind the first step alone).
set relief_blockages {
  {108.0 134.0 25}
  {134.0 152.0 55}
}
set place_density 0.55              ;# evens out the spine, whose west half filled to 69% in 20 um bins at 0.62
set buffer_inputs 0              ;# the floorplan buffers each input at its pin
set port_buffer BUFx4_ASAP7_75t_R

# SCAN
# The scan-enable pipeline registers and both stages of the synchronizers
# stay plain flops, so that no scan mux sits inside a synchronizer in
# capture, and the scan flops of the top take the always-on enable from its
# register. Chains follow the clocks in name
# order, so the last chain holds the register port's flops, and the
# constraints time its ports on reg_clk.
set scan_chains 4
set scan_chain_clocks {clk clk clk reg_clk}
set scan_in_port scan_aon_in
set scan_out_port scan_aon_out
set scan_enable_port scan_en_aon
set scan_enable_register scan_en_aon_q*
set scan_exclude {scan_en_aon_q* scan_en_tile_q* u_*_sync.*}
set scan_not_last {*first_stage*}
set scan_lanes 8

# CLOCK TREE
# The tree is estimated on the placed design first and then built for good
# on the grid.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set reg_clk_delay_cell BUFx4_ASAP7_75t_R
set reg_clk_step 20              ;# ps that one delay stage adds at the slow corner
set tile_clock_buffer BUFx12_ASAP7_75t_R   ;# beside each tile clock pin (flow/top/tile_clock.tcl)
set tile_clock_delay_cell BUFx2_ASAP7_75t_R ;# delay stages before a tile clock pin
set tile_clock_step 45.0          ;# um between the buffers of the tile clock trunk
set setup_margin 10              ;# ps kept at the slow corner for what routing may take
set hold_margin -0.001           ;# ps; at zero or above, repair also pads every endpoint that meets hold narrowly (3,363 buffers for 32 endpoints at global route)
set route_slack_floor -20        ;# ps of setup at global route below which detailed routing does not start
