Sign-off of the final top
=========================

A whole run of ``signoff run signoff/nbic_top.toml -j 6 --record`` on the
top of top-route-18 (flow of commit bdaea90; the working tree held
uncommitted documents only), with the tile of tile-route-5 as its macro and
the tile's whole run of ``runs/signoff-tile-2.rst`` as that macro's report.
The run recorded its figures in ``runs/signoff.csv``. It took 51 minutes at
six sessions a time, most of it in ``mutants`` and ``drc``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  placement    4 of 4 items passed, 207 s
   PASS  crossings    9 of 9 items passed, 470 s
   PASS  grid         9 of 9 items passed, 552 s
   PASS  parasitics   3 of 3 items passed, 704 s
   PASS  electrical   25 of 25 items passed, 706 s
   PASS  equiv        6 of 6 items passed, 712 s
   PASS  slack        72 of 72 items passed, 717 s
   PASS  corners      17 of 17 items passed, 718 s
   PASS  power        4 of 4 items passed, 772 s
   PASS  macros       7 of 7 items passed, 773 s
   PASS  lvs          7 of 7 items passed, 910 s
   PASS  routing      6 of 6 items passed, 984 s
   PASS  bench        15 of 15 items passed, 1094 s
   PASS  gatesim      22 of 22 items passed, 1211 s
   PASS  coverage     3 of 3 items passed, 1228 s
   PASS  clocks       32 of 32 items passed, 1378 s
   PASS  constrained  33 of 33 items passed, 1378 s
   PASS  exceptions   3 of 3 items passed, 1378 s
   PASS  sdc          39 of 39 items passed, 1379 s
   PASS  ir           3 of 3 items passed, 1481 s
   PASS  rtl          7 of 7 items passed, 1662 s
   PASS  mutants      2 of 2 items passed, 2912 s
   PASS  drc          3 of 3 items passed, 3089 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nbic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===============  ===============
figure                     top-route-17     top-route-18
=========================  ===============  ===============
setup slack at SS          +2.1 ps          +25.7 ps
hold slack at FF           +4.5 ps          +5.3 ps
worst port register        78 ps (fails)    52 ps
from the mean (62.5 ps)
static drop VDD_TILE                        0.57%
static drop VSS                             1.30%
static drop VDD                             1.40%
power at the workload                       68.76 mW
placed cells (taps apart)  32,950           32,736
hold buffers               4,509            2,845
=========================  ===============  ===============

top-route-17 was judged by ``--only`` runs (slack, electrical, clocks, sdc,
constrained, exceptions) and a whole run that was stopped once ``clocks``
had failed; its placed-cell count is from the flow. The drop on ``VDD`` and
``VSS`` is worst at a ``clk`` tree buffer in the channel along the north
edge, at (284.9, 199.5) um; on ``VDD_TILE`` it is worst in tile 0, whose
own drop the tile's run gives as 0.129%. ``drc`` ran the kit's deck of 258
rules on the merged GDS with no marker, and ``lvs`` traced the GDS's metal
and vias to the cells' pins (the kit has no LVS deck). The top's own
mutants: 28 of 30 caught and 20 of 20 in control logic; the two survivors,
6 and 21, are the ones the README argues unobservable. Coverage 98.8% of
lines and 96.7% of branches.
