First routed tile
=================

Runs tile-route-1 and tile-route-2 took the tile from its detail-placed
database through the clock tree, global and detailed routing, fill and the
final views (``make final-tile``), then through sign-off. From the clock tree on
the stages time SS and FF together, with 10 ps of setup margin at SS and 10 ps
of hold margin at both corners. The router ran on 8 threads, and a rebuild
from the floorplan gave the same placed DEF byte for byte.

The whole tile flow takes about two minutes. Detailed routing took 19 s
and ended with no violation.

Route
-----

Global routing may use M1 to M5 but finds no capacity on M1 between the
rails, so it routes on M2 to M5. It ended with no overflow at 23% usage. The
tightest gcells stand at 111% of what detailed routing can fill, over 0.7% of
the die.

Three faults stopped or spoiled the first attempts:

* Fill of the regular flavor alone stopped the stage, because the rows need
  fill of each threshold flavor::

     [ERROR DPL-0050] No fillers found for SLVTN.

  The fill list now names the fill cells of every flavor.

* The final stage read slack with ideal wires (+93.6 ps setup, -4.0 ps hold),
  because extraction hands its result to the timer only through SPEF. The
  stage now reads back the SPEF that it writes, and agrees with the routing
  stage.

* Synthesis ties the scan outputs low through four buffers, and stitching
  left them and their tie cell driving nothing::

     [WARNING STA-3592] write_verilog: the name of net scan_out[0] would read
     as another's, so the file calls it net_scan_out_0_.

  Stitching now removes every cell that is left without a load, back through
  its inputs.

Port buffers
------------

A sign-off run of slack, electrical, clocks, routing, placement and grid on
tile-route-1 failed one item::

   fail port_buffers: 99 ports meet logic with no buffer or pad between:
   cfg_adapt, cfg_delay[0], cfg_delay[1], cfg_delay[2], cfg_delay[3] and 94 more

The 95 data inputs go straight into the AND gates of the port registers'
synchronous reset, and the four scan outputs hang on the last flop of each
chain. The scan outputs exist only after stitching, so every input and
output port now gets its own buffer at the start of the clock-tree stage
(178 buffers). Setup at SS lost 26 ps on internal paths, because the new
buffers moved the placement, and stayed positive.

=====================================  ===============  ===============
figure                                 tile-route-1     tile-route-2
=====================================  ===============  ===============
setup, clock tree stage                +48.6 ps         +46.7 ps
setup, global route                    +40.5 ps         +21.5 ps
setup, sign-off SS                     +62.0 ps         +36.1 ps
hold, sign-off FF                      +4.4 ps          +7.5 ps
overflow, router markers, DRC          0, 0, 0          0, 0, 0
ports without a buffer                 99               0
cells (taps aside), cell area          26,408, 4,182    26,705, 4,197
utilization                            59.8%            60.0%
=====================================  ===============  ===============

Sign-off
--------

The whole run on tile-route-2 took 40 minutes. Every check passed except
``record``, since ``runs/signoff.csv`` has no row for the tile yet. Further
figures from that run:

* clock latency 221 ps, skew 19 ps, port registers within 12 ps of the mean
* static IR drop 0.257% against the tile's share of 0.3%, at 7.22 mW at SS
* 0 DRC markers beyond the 11,906 that stock blocks also have, on 36 of the
  81 windows
* LVS traced metal and vias to every cell pin, since the kit has no LVS deck
* 505 of 12,843 compare points of the RTL check rest on random cycles
  rather than a proof

The next whole run with ``--record`` gives the tile its row in
``runs/signoff.csv``. Of the figures above, the IR drop has the least margin
left, 0.043% of the supply.
