Sign-off of the final tile
==========================

A whole run of ``signoff run signoff/nbic_tile.toml --record`` on the tile of
tile-route-5, whose flow is that of commit b9ee051 (no signal on M1, M5
straps at 2.7 um, the repair stage after routing). The run recorded its
figures in ``runs/signoff.csv``. It took 40 minutes at four sessions a time,
beside the top's runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        5 of 5 items passed, 128 s
   PASS  lvs          7 of 7 items passed, 155 s
   PASS  routing      6 of 6 items passed, 336 s
   PASS  crossings    4 of 4 items passed, 511 s
   PASS  parasitics   3 of 3 items passed, 791 s
   PASS  electrical   19 of 19 items passed, 791 s
   PASS  corners      14 of 14 items passed, 792 s
   PASS  slack        45 of 45 items passed, 792 s
   PASS  rtl          6 of 6 items passed, 986 s
   PASS  bench        13 of 13 items passed, 1046 s
   PASS  coverage     3 of 3 items passed, 1120 s
   PASS  power        3 of 3 items passed, 1400 s
   PASS  ir           2 of 2 items passed, 1754 s
   PASS  exceptions   3 of 3 items passed, 1780 s
   PASS  constrained  26 of 26 items passed, 1780 s
   PASS  clocks       15 of 15 items passed, 1780 s
   PASS  sdc          29 of 29 items passed, 1781 s
   PASS  drc          3 of 3 items passed, 2167 s
   PASS  gatesim      20 of 20 items passed, 2192 s
   PASS  mutants      2 of 2 items passed, 2311 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nbic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=======================  ===============  ===============
figure                   tile-route-2     tile-route-5
=======================  ===============  ===============
setup slack at SS        +36.1 ps         +54.8 ps
hold slack at FF         +7.5 ps          +6.2 ps
static drop, VDD / VSS   0.257% / --      0.129% / 0.132%
power at the workload    7.22 mW          7.31 mW
placed cells             26,705           25,699
=======================  ===============  ===============

The drop had reached 0.304% on ``VDD`` at a clock leaf buffer in
tile-route-4, over the tile's 0.3%, and the M5 straps at half the pitch
brought it to 0.129%. ``drc`` runs its deck on 36 of the tile's 81 windows
and finds no marker of a rule that stock blocks keep. Coverage of the tile's
runs is 98.5% of lines and 97.7% of branches, and the mutation runs catch 30
of 30 drawn mutants and 20 of 20 in control logic.

Not part of this run: the project's own checks (``make xcheck scan-tile
check-slvt check-floorplan-tile``), which pass on the same netlist, and
flat timing, which needs the top.
