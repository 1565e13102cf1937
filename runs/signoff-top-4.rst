Sign-off of the shipped top, release 1.2
========================================

A whole run of ``make signoff-top SIGNOFF_ARGS=--record SIGNOFF_JOBS=6``,
that is ``signoff run signoff/nbic_top.toml -j 6 --record``, at commit
082759a, on the shipped top's final layout (``13_eco_repair`` of
``build/nbic_top_eco``, DEF MD5 6adcad2c87fcef63679533b8aac79301, the
layout of top-eco-2, ``runs/eco-2.rst``) with the ECO synthesis as
``files.synth``, and ``rtl/`` and ``tb/`` holding release 1.2's sources.
It took 70 minutes at six sessions a time, beside CI and the project's own
checks. The run recorded its figures in ``runs/signoff.csv`` under
``nbic_top``, in place of release 1.1's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  placement    4 of 4 items passed, 261 s
   PASS  frozen       7 of 7 items passed, 324 s
   PASS  grid         9 of 9 items passed, 337 s
   PASS  macros       7 of 7 items passed, 604 s
   PASS  parasitics   3 of 3 items passed, 881 s
   PASS  electrical   25 of 25 items passed, 883 s
   PASS  crossings    9 of 9 items passed, 886 s
   PASS  slack        72 of 72 items passed, 903 s
   PASS  corners      17 of 17 items passed, 910 s
   PASS  power        4 of 4 items passed, 947 s
   PASS  coverage     3 of 3 items passed, 1072 s
   PASS  bench        16 of 16 items passed, 1118 s
   PASS  routing      6 of 6 items passed, 1179 s
   PASS  equiv        6 of 6 items passed, 1182 s
   PASS  lvs          7 of 7 items passed, 1229 s
   PASS  exceptions   3 of 3 items passed, 1755 s
   PASS  constrained  33 of 33 items passed, 1756 s
   PASS  clocks       32 of 32 items passed, 1756 s
   PASS  sdc          39 of 39 items passed, 1757 s
   PASS  gatesim      24 of 24 items passed, 1789 s
   PASS  ir           3 of 3 items passed, 2015 s
   PASS  rtl          7 of 7 items passed, 2276 s
   PASS  mutants      2 of 2 items passed, 3969 s
   PASS  drc          3 of 3 items passed, 4214 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail nbic_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL nbic_top (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

``equiv`` passed against the ECO synthesis, 6 of 6, with scan held off and
the scan outputs not compared; ``frozen`` passed 7 of 7 with the 108
changes of placement and 37 of the clock tree that ``except`` allows;
``rtl`` passed with 124 of 17,494 compare points on random cycles; the
mutants were 28 of 30 and 20 of 20, with the survivors 6 and 21.

``levels`` failed, and with it the tiles' power was left out of
``power_mw`` (9.92 mW, the top's own). The tile's report that the run read
had been copied from the release run at e3257b4 (``runs/release-3.rst``),
whose tile layout has the same DEF but whose GDS file differs from the
working tree's in its bytes, so no run of the tile had judged this GDS.
The tile's whole run was then made in the working tree
(``make signoff-tile``), and the top's ``power``, ``ir`` and ``levels`` run
again with ``--record`` (below), which renewed ``power_mw``.

Figures of the run (``report.json``): setup +48.5 ps at SS and hold +4.8 ps
at FF in every mode, port registers within 16.7 ps of the mean arrival,
clock skew 31.6 ps, 28,836 placed cells, 363 cells added and 108 removed,
none moved or resized, 21,912 cells in the ECO synthesis, 58,956 timed
endpoints. They equal top-eco-2's (``runs/signoff-top-eco-1.rst``) but for
``synth_cells``, which counts the ECO synthesis now (21,797 in the
stand-alone synthesis).

The tile's whole run in the working tree (``make signoff-tile
SIGNOFF_JOBS=12``, at commit 082759a with the record above uncommitted):
SIGNOFF PASS, 28 checks passed, ``record`` 20 of 20. Its bench figures with
release 1.2's ``rtl/`` and ``tb/`` (``signoff run signoff/nbic_tile.toml
--only lock,design,bench,coverage,mutants --record``, run before) were
rewritten unchanged in ``runs/signoff.csv``: coverage 97.0% of lines and
95.3% of branches, mutants 30 of 30 and 20 of 20, so the tile's record
still applies.

Then ``signoff run signoff/nbic_top.toml -j 12 --only power,ir,levels
--record`` on the same top:

.. code-block:: text

   PASS  power        4 of 4 items passed, 333 s
           note: each nbic_tile counts with the 7.189 mW of its own run
   PASS  ir           3 of 3 items passed, 897 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=67.433

``power_mw`` is 67.43 mW with the tiles, as in top-eco-2. Drop at the
workload: VDD 1.045% (6.58 mV), VSS 0.638%, VDD_TILE 0.563%.

``runs/signoff.csv`` now holds the shipped top's figures under ``nbic_top``.
Release 1.1's recorded figures (top-route-19, ``runs/signoff-top-3.rst``)
stand there under ``nbic_top_start``, the name of its configuration now,
and the rows of the former ``nbic_top_eco`` configuration, whose figures
were those above, are gone.
