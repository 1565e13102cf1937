Sign-off of the tile of release 1.1
===================================

A whole run of ``make signoff-tile SIGNOFF_ARGS=--record SIGNOFF_JOBS=4``
(``signoff run signoff/nbic_tile.toml -j 4 --record``) on the tile of
tile-route-6, whose flow is that of commits d2a71a4 and 3e2e0ad
(``runs/recovery-1.rst``). The run recorded its figures in
``runs/signoff.csv``. It took 51 minutes beside the top's runs and a
simulation.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 191 s
   PASS  equiv        5 of 5 items passed, 285 s
   PASS  routing      6 of 6 items passed, 362 s
   PASS  crossings    4 of 4 items passed, 1198 s
   PASS  grid         7 of 7 items passed, 1213 s
   PASS  parasitics   3 of 3 items passed, 1595 s
   PASS  electrical   19 of 19 items passed, 1596 s
   PASS  slack        45 of 45 items passed, 1597 s
   PASS  corners      14 of 14 items passed, 1597 s
   PASS  power        3 of 3 items passed, 1635 s
   PASS  rtl          6 of 6 items passed, 1894 s
   PASS  exceptions   3 of 3 items passed, 2342 s
   PASS  constrained  26 of 26 items passed, 2342 s
   PASS  clocks       15 of 15 items passed, 2342 s
   PASS  sdc          29 of 29 items passed, 2343 s
   PASS  coverage     3 of 3 items passed, 2387 s
   PASS  bench        13 of 13 items passed, 2428 s
   PASS  ir           2 of 2 items passed, 2799 s
   PASS  gatesim      20 of 20 items passed, 2907 s
   PASS  drc          3 of 3 items passed, 2959 s
   PASS  mutants      2 of 2 items passed, 3070 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nbic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``lock`` compared the project's copies of the eight locked files (the two
limits files, the five bench files of ``tb/`` and the tile bench
``tests/nbic_tile_tb.sv``) with the locked ones and found none missing or
changed, found no pending row outside the locked list, and found the
tile's limits included by its configuration.

=======================  ===============  ===============
figure                   release 1.0      release 1.1
                         (tile-route-5)   (tile-route-6)
=======================  ===============  ===============
setup slack at SS        +54.8 ps         +50.8 ps
hold slack at FF         +6.2 ps          +4.9 ps
static drop, VDD / VSS   0.129% / 0.132%  0.158% / 0.180%
power at the workload    7.31 mW          7.19 mW
cell area                4,126.1 um2      4,038.7 um2
placed cells             25,699           24,339
wire length              140,910 um       148,210 um
=======================  ===============  ===============

The hold slack at FF is that of the fast corner's functional mode; the
hold margin of the repair stage (4 ps) left it without a change. Coverage
is 98.5% of lines and 97.7% of branches with the tile bench, 97.0% and
95.3% by the main bench alone, which binds at a release; mutants are caught
30 of 30 and 20 of 20, 93.3% and 90.0% by the main bench alone. ``drc``
ran its deck on 36 of the tile's 81 windows and found no marker of a rule
that stock blocks keep.

Power by kind of cell, from sign-off's per-instance table
(``python3 flow/power_by_kind.py build/signoff/nbic_tile/power/instances.tsv``;
release 1.0's from its release run's table):

==================  ==============  ==============
kind                release 1.0     release 1.1
==================  ==============  ==============
from synthesis      5.673 mW        5.819 mW
clock tree          1.218 mW        1.048 mW
timing repair       0.356 mW        0.090 mW
repeaters           0.006 mW        0.177 mW
port buffers        0.048 mW        0.051 mW
hold buffers        0.009 mW        0.004 mW
all                 7.309 mW        7.189 mW
==================  ==============  ==============

The hold buffers and timing-repair cells that release 1.1 removed drew
0.31 mW of release 1.0's 7.31 mW (4.2%, by their share of each kind's
count); the repeaters that the repairs now add draw 0.17 mW, and the
clock tree, with 129 buffers fewer, 0.17 mW less.

Not part of this run: the project's own checks (``make xcheck scan-tile
check-slvt check-floorplan-tile``) and flat timing, which ``make signoff``
runs on the final databases (``runs/release-2.rst``).
