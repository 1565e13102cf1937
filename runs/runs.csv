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
tile-route-3,2fd2111,nbic_tile,repair stage,47.6,0,6.6,0,0,4217.9,26446,"hold margin 6 ps and setup repair held to failing paths before routing; sign-off's parasitics in the repair stage: setup +47.6 ps SS, hold +6.6 ps FF, no repair needed; 1,444 hold buffers (1,704 before)"
tile-route-4,b9ee051,nbic_tile,sign-off,53.2,0,6.1,0,1,4189.8,26110,"no signal routing on M1; whole sign-off fails only ir: 0.304% on VDD at a clock leaf buffer against 0.3%; drc window with the V0.M1.AUX.3 marker of the M1 patches seen before this change"
tile-route-5,b9ee051,nbic_tile,sign-off,54.8,0,6.2,0,0,4126.1,25699,"M5 straps at 2.7 um; SIGNOFF PASS, recorded (runs/signoff-tile-2.rst); IR 0.129% VDD, 0.132% VSS; 882 hold buffers; 7.31 mW"
top-route-7,656ce22,nbic_top,detail route,,,13.0,0,,,34115,"synchronizer first stages out of the chains, chain 3 on reg_clk, scan-data multicycle; router left 42 markers at x = 121 um; sign-off slack on this layout: setup +38.9 ps SS, hold +13.0 ps FF; structure and constrained pass, crossings fails on the second synchronizer stages"
top-route-10,b9ee051,nbic_top,repair stage,-49.3,,3.1,0,0,,34063,"both synchronizer stages out of the chains, no signal on M1, partial blockage at x = 108 to 134 um: routed with 0 markers; structure, crossings, placement, grid and gatesim pass; flat timing -30.4 ps at SS on u_regs.fill_cycles_q to u_sequencer.tile_reset_q; tile of tile-route-4"
top-route-16,ee5affa,nbic_top,detail route,-45.8,-84.1,-1.6,0,,4949.4,34551,"tile of tile-route-5; hold margin just under 0 ps; router left 42 markers at x = 136 to 138 um after three calls; figures are the flow's constraints"
top-route-8,b9ee051+flow,nbic_top,global route,,,,48,,,,"pair slices fenced to their columns: overflow on 48 gcell edges at x = 94 um, fences removed"
top-route-13,f6d9791,nbic_top,detail route,,,,0,41,,37835,"tile of tile-route-5; repair valuing slack higher before routing took 7,730 hold buffers; router left 41 markers at x = 136 to 138 um"
top-route-15,ee5affa+flow,nbic_top,global route,-506.8,-1983.7,5.6,0,,4567.9,30862,"blockage at x = 104 to 150 um, 30%: setup -107 ps at SS on u_fft.sample at global route, detailed routing not started"
top-route-17,409b80b,nbic_top,repair stage,2.1,,4.5,0,0,4947.9,34481,"tile of tile-route-5; relief in two steps (25% at 108-134 um, 55% at 134-152 um); no router marker; figures are sign-off's slack (--only run); its clocks check failed, 65 of 304 port registers over 62.5 ps from the mean; 4,509 hold buffers"
top-route-18,bdaea90,nbic_top,repair stage,25.7,,5.3,0,0,4794.8,32736,"tree skew limit 65 ps and test_mode left out of setup repair; no router marker; figures are sign-off's slack, clocks pass; 2,845 hold buffers; flat timing +14.6 ps setup at SS, +5.3 ps hold at FF"
acceptance-1,c8536f9,both,final netlists,,,,,,,,"power-cycle acceptance of top-route-18 and tile-route-5: passes at zero delay and with routed delays at SS (4,393 s); every notch reacquired within 7,680 cycles; negative case fails"
tile-trial-a,e894a55+flow,nbic_tile,global route,32.7,0,8.5,0,,4118.8,25165,"scan chains ordered along the clock tree's leaves, on tile-route-5's placement; 345 hold buffers (runs/recovery-1.rst)"
tile-trial-b,e894a55+flow,nbic_tile,global route,32.8,0,6.2,0,,4100.6,24913,"as tile-trial-a, hold repair padding only endpoints that miss its margin; 93 hold buffers"
tile-trial-c,e894a55+flow,nbic_tile,global route,28.2,0,6.9,0,,4145.2,25360,"no buffering inside global placement, chains by location; 1,153 hold buffers"
tile-route-6,3e2e0ad,nbic_tile,repair stage,50.8,0,4.9,0,0,4038.7,24339,"chains along the tree, hold padding only where the margin is missed, no buffering inside global placement; figures are sign-off's (runs/signoff-tile-3.rst); 127 hold buffers; 7.19 mW"
top-trial-a,e894a55+flow,nbic_top,global route,27.2,,1.4,0,,4729.0,32021,"tile of tile-route-5; the builder's tree, always-on chains along the tree; 2,145 hold buffers; 87 tracks over 115% (runs/recovery-2.rst)"
top-trial-b,e894a55+flow,nbic_top,global route,73.3,,0.2,0,,4719.4,31887,"as top-trial-a, leaf clusters at most 30 um across; 1,942 hold buffers; 46 tracks over 115%"
top-trial-c,e894a55+flow,nbic_top,global route,26.2,,8.1,0,,4673.6,31474,"as top-trial-a, a buffer beside each tile clock pin before the tree; 1,709 hold buffers; 80 tracks over 115%"
top-trial-d,e894a55+flow,nbic_top,global route,14.1,,6.9,0,,4573.1,31011,"tile of tile-route-6, the builder's tree; 2,511 hold buffers; 88 tracks over 115%"
top-trial-e,e894a55+flow,nbic_top,global route,23.3,,5.8,0,,4400.4,28907,"tile clock pins on a trunk of their own; 368 hold buffers; 138 tracks over 115%"
top-trial-f,0487306+flow,nbic_top,global route,39.1,,0.0,0,,4391.7,27502,"top-route-19's flow with repair cells joining the spine's cell group; 3,789 tracks over 115%; detailed routing stopped at 4,484 violations in its fifth pass; withdrawn (runs/recovery-3.rst)"
top-route-19,1a7eeb5,nbic_top,repair stage,71.3,,4.7,0,0,4440.7,28581,"tile clock pins on a trunk of their own, always-on chains along the tree, no buffering inside global placement, a buffer at tile_rail_en; figures are sign-off's (runs/signoff-top-3.rst); 260 hold buffers; port registers within 16.7 ps of the mean; drop 1.04% VDD, 0.64% VSS, 0.56% VDD_TILE; 67.40 mW with the tiles; flat timing +49.6 ps setup at SS, +4.6 ps hold at FF in every mode"
top-eco-1,a8be6f6,nbic_top_eco,repair stage,42.2,,4.6,0,0,,28837,"release 1.2's ramp timeout as an ECO of top-route-19: 364 cells added, 108 removed; placement's timing passes rebuilt the wires of 838 nets and the incremental route rerouted 1,314; sign-off electrical failed on max_length28270/A, 0.329 ns of slew against 0.32; frozen passed but for the except list; figures are partial sign-off runs' (runs/eco-2.rst)"
top-eco-2,44d6877,nbic_top_eco,repair stage,48.5,,4.8,0,0,,28836,"start cells and untouched start nets held through the patch's placement and repair: 363 cells added, 108 removed, none moved or resized, 483 nets rerouted, no repair after the route; flat timing +36.2 ps setup at SS, +4.3 ps hold at FF in every mode; whole sign-off run in runs/signoff-top-eco-1.rst"
top-route-20,b5240bb,nbic_top,repair stage,29.5,,6.6,0,0,4368.9,26196,"release 1.3 laid out from rtl/ by the top flow; route step now routes nets left without wires by buffer insertion, port buffers named without brackets; figures are sign-off's (runs/signoff-top-5.rst); 760 hold buffers; flat timing +20.3 ps setup at SS, +4.9 ps hold at FF; 67.10 mW with the tiles"
