run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
tile-synth-1,05da3ec+rtl,nbic_tile,synthesis,2,,,,,3462.6,22425,"NOTCHES=3; 4257 flops; SLVT 10.9%, LVT 14.8%; slack by the layout estimate (-157 ps with ideal clocks and fan-out wires); uniform 500 ps port budgets; equivalence of this netlist to the RTL proved in 29 s"
tile-synth-2,05da3ec+rtl,nbic_tile,synthesis,3,,,,,3451.7,22184,"NOTCHES=3; 4257 flops; SLVT 11.3%; rst_n and coef_* budgets at 700 ps"
top-synth-1,05da3ec+rtl,nbic_top,synthesis,0,,,,,3052.4,21098,"tiles as black boxes; 5288 flops; SLVT 3.8%; latest path in the FFT rotator (-130 ps with ideal clocks and fan-out wires)"
tile-place-1,05da3ec+rtl,nbic_tile,detail placement,-23.6,-211.6,-6.1,,,3896.5,23371,"tile-synth-2 netlist with scan swapped and stitched; 56.6% utilization; ideal clock; placed checks and equivalence of this database to the RTL proved (28 s)"
tile-synth-3,0bc6be7,nbic_tile,synthesis,1,,,,,3538.7,23293,"committed tile RTL; NOTCHES=3; 4257 flops; SLVT 12.4%; -231 ps with ideal clocks and fan-out wires"
top-synth-2,0bc6be7,nbic_top,synthesis,0,,,,,3142.1,21483,"committed top RTL, tiles as black boxes; 5445 flops; SLVT 2.0%; early sign-off on this netlist passes sdc, constrained and exceptions in all four modes"
tile-route-1,dd3a488+flow,nbic_tile,detail route,50.9,0,6.1,0,0,4182.5,26408,"first routed tile; clock tree stage +48.6/+10.0 ps, global route +40.5/+10.3 ps with 0 overflow at 23% usage; router figures on extracted wires; sign-off of slack, electrical, clocks, routing, placement and grid: setup +62.0 ps SS, hold +4.4 ps FF, port_buffers fails on 99 ports"
tile-route-2,dd3a488+flow,nbic_tile,sign-off,36.1,0,7.5,0,0,4196.9,26705,"every port buffered after the stitch; clock tree stage +46.7/+10.0 ps, global route +21.5/+10.5 ps, router +28.7/+8.7 ps; whole sign-off passes every check but record; IR 0.257% of 0.3%; 7.22 mW at SS; 0 DRC markers beyond the 11,906 of stock rules"
top-route-1,f96b191+flow,nbic_top,global route,-320.9,,-41.0,2308,,4574.3,29313,"first top routes on the placed tile views; overflow 1214, then 2308 with the port buffers fixed at their pins: repeaters in the channels beside the tiles joined across tiles that close every horizontal layer; a run of channel rows removed gave 134 and the spine at 80 rows 0"
top-route-2,f96b191+flow,nbic_top,detail route,-43.9,-45.5,9.2,0,3075,4880.9,34663,"crosstalk cures of the repairs off (12,671 buffers in 11,319 nets before); 1448 M6 shorts at the tile pins, whose M5 ends lie under the abstract's obstructions 23 nm beyond the outline"
top-route-3,f96b191+flow,nbic_top,detail route,-43.0,-43.0,6.1,0,0,4970.0,37612,"top reads a copy of the tile abstract with M3-M6 obstructions held to the outline; routes clean, but sign-off's check_placement crashes on rows missing beside the tiles"
top-route-4,f96b191+flow,nbic_top,detail route,-39.3,-39.3,2.5,0,0,4674.2,32523,"channel rows kept under blockages without taps; placement density 0.55 (west half of the spine at 69% in 20 um bins at 0.62); router spread off track clears the last 34 violations at x=120 um; entry slack +25.9 ps on paths timed at speed; flow WNS is test_mode to tile_rail_en, constant in every sign-off mode; reg_clk 12 delay stages"
tile-signoff-1,4d6154e,nbic_tile,sign-off,36.1,0,7.5,0,0,4196.9,26705,"SIGNOFF PASS: 27 checks passed, 7 not applicable; IR 0.257% of 0.3%"
top-signoff-1,9255440,nbic_top,sign-off,36.6,0,-0.04,0,3,4629.6,32523,"whole run FAIL on stale pending rows; 7 checks could not read the final netlist (input buffers named like their nets); 3 V0.M1.AUX.3 DRC markers; shift hold -0.04 ps at FF on one endpoint"
flat-timing-1,30a7fd5,both,flat timing,28.6,0,9.6,,,,,"routed tile (9_final) in the routed top (10_final), extracted SPEF of each, every mode at SS and FF, 0 unannotated nets"
top-route-5,1bdf248+flow,nbic_top,sign-off,44.1,0,0.8,0,0,,32822,"input buffers and their nets named apart (input_* and buffered_*); hold margin 15 ps; partial sign-off of rtl, structure, crossings, equiv, power, ir, parasitics, slack, constrained and gatesim: rtl, equiv, gatesim, parasitics, power and slack pass; ir 7.07% VDD and 6.91% VSS in the south edge channel; 67.96 mW"
top-route-6,1bdf248+flow,nbic_top,sign-off,41.0,0,-0.33,0,0,4683.5,32831,"M8, M9 and M7 of VDD and VSS over the edge channels, M9 VDD over the channels between tiles, VDD_TILE across the spine on every eighth M9 line over a tile; partial sign-off of grid, routing, power, ir and slack: IR 0.57% VDD_TILE, 0.61% VSS, 0.83% VDD against 2.1%; hold -0.33 ps at FF on pair0_in_data[2], 2 endpoints"
