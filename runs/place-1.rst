First placement of both levels
==============================

Runs tile-place-1 and the first top placement, from the synthesized netlists of
tile-synth-2 and top-synth-1, through floorplan, scan swap, timing-driven global
placement, stitching by location and detailed placement (``make place-tile
place-top``), then an estimated clock tree on the placed database.

The tile outline came from 3,849 um2 of scan-netlist cells at 57%, 84.240 x
83.700 um (310 rows), and the die from four tiles a row, the 74-row spine and
channels on the site grid, 388.800 x 207.900 um.

=====================================  ===============  ===============
figure                                 tile             top
=====================================  ===============  ===============
placed cells (taps aside)              24,417           27,530
utilization                            56.7%            spine region
SLVT share                             12.1%            2.8%
setup WNS, ideal clock                 +73.7 ps         -46.8 ps
setup WNS, estimated tree              +51.9 ps         -320 ps
hold WNS before hold repair            -53.6 ps         -453 ps
estimated tree latency                 234 to 248 ps    278 to 734 ps
=====================================  ===============  ===============

The tile met the trial bar of 62 ps with margin. Its worst paths run from a
tracker's coefficient register through the numerator product of a notch
section (``coef_a`` to ``forward``), not through the one-cycle loop, which
kept about 20 ps of slack at the synthesis estimate.

The top's only ideal-clock miss was ``scan_tile_in[12]`` to the first scan flop
of ``u_tile6``, 330 um from the west pins, timed at 1.25 ns with a 500 ps
budget. Scan data moves only while shifting, so the constraints now make these
ports false paths outside ``shift`` (commit 9cfd9ce), with the reason in the
plan's "Timing exceptions".

The top's estimated tree was far out of balance: the tree builder spent 456 ps
of skew on slack. Bounding its skew to 50 ps in a trial brought the skew to
267 ps and WNS to -123 ps. The bound is now a hook of the tree stage, and the
spine trunk of the plan is built in the top's clock-tree stage.

Not checked in these runs: routing, IR drop and the hold of the top, which
waits for its tree and repair.
