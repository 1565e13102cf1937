Release 1.2, second release run
===============================

One ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` on a clean
clone of commit 75ac1f0, with an empty build folder, on this machine, on
2026-12-21 from 19:22 to 21:16. The clone stood beside the folder that
holds the locked files, so ``lock`` compared them in both runs. The run
built everything from the committed files: the tile from synthesis to its
final layout (DEF MD5 c347e933d664eec9831613f818a022fe), release 1.1's
sources from ``rtl/`` and ``tb/`` with the reverse patches of ``start/``,
release 1.1's top from them to its repaired database (DEF MD5
ef19b74448372ac6b2432c60b15a5179), the stand-alone synthesis of ``rtl/``
and the ECO of that database to the shipped top's final layout (DEF MD5
6adcad2c87fcef63679533b8aac79301) and the ECO synthesis (the same bytes as
the working tree's), and then ran both sign-off runs and the project's own
checks on the final databases. The three DEFs are those of the release run
at e3257b4 (``runs/release-3.rst``), so nothing that changed since then
moved a layout. All of it ran on one commit, which the records and
``runs/signoff.csv`` of ``runs/signoff-top-4.rst`` were part of; CI ran
beside it at the lowest priority.

A release compares its figures with ``runs/signoff.csv`` and cannot record
them; the figures are those of ``runs/signoff-tile-3.rst`` for the tile and
``runs/signoff-top-4.rst`` for the shipped top, and each run's ``record``
check is shown below.

Tile, commit 75ac1f0:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 217 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  electrical   19 of 19 items passed, 261 s
   PASS  equiv        5 of 5 items passed, 263 s
   PASS  slack        45 of 45 items passed, 264 s
   PASS  corners      14 of 14 items passed, 264 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  routing      6 of 6 items passed, 571 s
   PASS  exceptions   3 of 3 items passed, 654 s
   PASS  constrained  26 of 26 items passed, 654 s
   PASS  clocks       15 of 15 items passed, 655 s
   PASS  sdc          29 of 29 items passed, 655 s
   PASS  crossings    4 of 4 items passed, 856 s
   PASS  coverage     3 of 3 items passed, 951 s
   PASS  rtl          6 of 6 items passed, 1045 s
   PASS  bench        13 of 13 items passed, 1176 s
   PASS  gatesim      20 of 20 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  mutants      2 of 2 items passed, 1267 s
   PASS  power        3 of 3 items passed, 1396 s
   PASS  ir           2 of 2 items passed, 1542 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Shipped top, release 1.2, commit 75ac1f0 (``signoff/nbic_top.toml``; its
final DEF MD5 6adcad2c87fcef63679533b8aac79301):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  placement    4 of 4 items passed, 275 s
   PASS  frozen       7 of 7 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 460 s
   PASS  electrical   25 of 25 items passed, 462 s
   PASS  bench        16 of 16 items passed, 465 s
   PASS  slack        72 of 72 items passed, 483 s
   PASS  grid         9 of 9 items passed, 496 s
   PASS  corners      17 of 17 items passed, 501 s
   PASS  macros       7 of 7 items passed, 714 s
   PASS  coverage     3 of 3 items passed, 720 s
   PASS  power        4 of 4 items passed, 783 s
   PASS  crossings    9 of 9 items passed, 786 s
   PASS  gatesim      24 of 24 items passed, 811 s
   PASS  routing      6 of 6 items passed, 900 s
   PASS  exceptions   3 of 3 items passed, 914 s
   PASS  clocks       32 of 32 items passed, 915 s
   PASS  constrained  33 of 33 items passed, 916 s
   PASS  sdc          39 of 39 items passed, 931 s
   PASS  equiv        6 of 6 items passed, 936 s
   PASS  lvs          7 of 7 items passed, 1231 s
   PASS  ir           3 of 3 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1895 s
   PASS  rtl          7 of 7 items passed, 1959 s
   PASS  drc          3 of 3 items passed, 2435 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nbic_top: 31 passed; not applicable: antenna, rebuilt, faults

Both verdicts are SIGNOFF PASS under the release bars, with ``lock``
passing in both; nothing was open and ``signoff/pending`` was empty.
Release 1.2 is signed off at commit 75ac1f0.

What the release bars raised
----------------------------

* ``equiv`` of the shipped top compared the final layout with the ECO
  synthesis and passed 6 of 6, with the scan enables and ``test_mode`` at 0
  and the scan outputs not compared. This is the check that failed in the
  first release run against the stand-alone synthesis (review E7).
* ``frozen`` passed 7 of 7 against release 1.1's repaired top (not N/A):
  no change of ports, pins, pin order or outline, and none of placement or
  the clock tree outside the 108 and 37 changes that ``except`` allows
  (the 36 added flops and the 108 removed start cells), each of whose names
  matched a change. The goals: 363 cells added (at most 500), 108 removed
  (at most 350), latency 16 cycles, die 81,461 um2.
* ``rtl`` passed 7 of 7; 124 of 17,494 compare points rest on 20,000
  random cycles rather than a proof, and 505 of the tile's.
* A release counts only the main bench. The tile: 97.0% of lines and 95.3%
  of branches, mutants 30 of 30 and 20 of 20. The shipped top: 98.8% and
  97.1%, mutants 28 of 30 and 20 of 20, with the survivors 6 and 21, which
  no port can show.
* ``power`` counted each tile with the 7.189 mW of the tile's own run, and
  ``levels`` passed on the tile's run in the same build.
* ``record``: 20 of 20 on the tile, 22 of 22 on the shipped top.

The project's own checks
------------------------

Run by the same ``make signoff`` on the final databases of the clone:

.. code-block:: text

   PASS signoff-tile
   PASS signoff-top
   PASS xcheck-rtl
   PASS xcheck-tile-netlist
   PASS scan-tile
   PASS check-floorplan-tile
   PASS equiv-eco-synth
   PASS equiv-eco-synth-bad
   PASS check-eco-frozen
   PASS equiv-layout-eco
   PASS equiv-layout-eco-bad
   PASS xcheck-eco
   PASS scan-top-eco
   PASS flat-timing-eco
   PASS check-slvt
   PASS check-slvt-eco
   PASS check-floorplan-top-eco
   PASS acceptance-eco
   18 passed, 0 failed

The equivalence checker proved the ECO synthesis and the shipped top's
final layout (scan held off) equal to ``rtl/``, and both proofs ended
NOT-EQUIVALENT against release 1.1's RTL, as they must. Flat timing of the
shipped top with the eight tiles: setup +36.2 ps at SS and hold +4.3 ps at
FF in every mode (``func``, ``bypass``, ``capture``; ``shift`` +885.6 ps
setup at SS). SLVT: 10.2% of the tile's cells, 4.7% of the shipped top's
and of release 1.1's top. The power-cycle acceptance at zero delay passed
on the shipped top's final netlist, every notch reacquired within 7,680
cycles. The acceptance with routed delays at SS (``make
acceptance-sdf-eco``, about 75 minutes) is not part of ``make signoff`` and
was not run again here; it passed on the same layout in ``runs/eco-2.rst``.

The run took from 19:22 to 21:16 on this machine, beside CI (``.ci/run``
on another clean clone of the same commit, at the lowest priority: 14 of 14
passed in 36 minutes). Release 1.1's top was built as the ECO's start and
not signed off again; it stays signed off by ``runs/release-2.rst``.
