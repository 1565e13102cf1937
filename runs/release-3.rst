Release 1.2
===========

One ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` on a clean clone
of commit e3257b4, with an empty build folder, on this machine, on
2026-12-21 from 12:25 to 16:02. The clone stood beside the folder that holds the locked
files, so ``lock`` compared them in each of the three runs. The run built
everything from the committed files: the tile from synthesis to its final
layout (DEF MD5 c347e933d664eec9831613f818a022fe, as the working tree's
build at the same sources), release 1.1's top to its repaired database, the
patched sources, their synthesis and the ECO of that database to the
patched top's final layout, and then ran the three sign-off runs and the
project's own checks on the final databases. All of it ran on one commit.

A start at commit a472a24 ended with the machine that it ran on. A start
at commit 9003923 was stopped in the tile's run: a build
of the patched top from an empty folder, made beside it, failed twice, once
because the top's extraction for the repair stage did not wait for the
tile's typical-corner view, and once because the cone stage did not make
its report folder. Commit e3257b4 mends both and changes nothing else.

A release compares its figures with ``runs/signoff.csv`` and cannot record
them, so the figures of the three levels come from the ordinary whole runs
of ``runs/signoff-tile-3.rst``, ``runs/signoff-top-3.rst`` and
``runs/signoff-top-eco-1.rst``; each release run's ``record`` check is
shown below.

Tile, commit e3257b4:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  lvs          7 of 7 items passed, 190 s
   PASS  grid         7 of 7 items passed, 210 s
   PASS  equiv        5 of 5 items passed, 234 s
   PASS  electrical   19 of 19 items passed, 948 s
   PASS  parasitics   3 of 3 items passed, 951 s
   PASS  slack        45 of 45 items passed, 953 s
   PASS  corners      14 of 14 items passed, 953 s
   PASS  routing      6 of 6 items passed, 984 s
   PASS  crossings    4 of 4 items passed, 1084 s
   PASS  rtl          6 of 6 items passed, 1330 s
   PASS  coverage     3 of 3 items passed, 1352 s
   PASS  power        3 of 3 items passed, 1428 s
   PASS  exceptions   3 of 3 items passed, 1547 s
   PASS  constrained  26 of 26 items passed, 1547 s
   PASS  clocks       15 of 15 items passed, 1547 s
   PASS  sdc          29 of 29 items passed, 1548 s
   PASS  bench        13 of 13 items passed, 1572 s
   PASS  gatesim      20 of 20 items passed, 1876 s
   PASS  drc          3 of 3 items passed, 1932 s
   PASS  ir           2 of 2 items passed, 1958 s
   PASS  mutants      2 of 2 items passed, 1998 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top of release 1.1, commit e3257b4 (its final DEF is that of the working
tree's build, MD5 ef19b74448372ac6b2432c60b15a5179):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  design       14 of 14 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 83 s
   PASS  crossings    9 of 9 items passed, 492 s
   PASS  placement    4 of 4 items passed, 507 s
   PASS  macros       7 of 7 items passed, 524 s
   PASS  grid         9 of 9 items passed, 587 s
   PASS  coverage     3 of 3 items passed, 691 s
   PASS  bench        15 of 15 items passed, 756 s
   PASS  parasitics   3 of 3 items passed, 852 s
   PASS  electrical   25 of 25 items passed, 853 s
   PASS  slack        72 of 72 items passed, 857 s
   PASS  corners      17 of 17 items passed, 857 s
   PASS  lvs          7 of 7 items passed, 899 s
   PASS  power        4 of 4 items passed, 957 s
   PASS  routing      6 of 6 items passed, 1011 s
   PASS  equiv        6 of 6 items passed, 1026 s
   PASS  gatesim      22 of 22 items passed, 1472 s
   PASS  ir           3 of 3 items passed, 1694 s
   PASS  exceptions   3 of 3 items passed, 1855 s
   PASS  clocks       32 of 32 items passed, 1857 s
   PASS  constrained  33 of 33 items passed, 1857 s
   PASS  sdc          39 of 39 items passed, 1859 s
   PASS  rtl          7 of 7 items passed, 1896 s
   PASS  mutants      2 of 2 items passed, 3686 s
   PASS  drc          3 of 3 items passed, 3799 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nbic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Patched top of release 1.2, commit e3257b4 (its final DEF is that of the
working tree's build, MD5 6adcad2c87fcef63679533b8aac79301):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 215 s
   PASS  frozen       7 of 7 items passed, 253 s
   PASS  crossings    9 of 9 items passed, 513 s
   PASS  grid         9 of 9 items passed, 569 s
   PASS  placement    4 of 4 items passed, 574 s
   PASS  macros       7 of 7 items passed, 631 s
   PASS  bench        16 of 16 items passed, 700 s
   PASS  parasitics   3 of 3 items passed, 785 s
   PASS  electrical   25 of 25 items passed, 789 s
   PASS  slack        72 of 72 items passed, 801 s
   PASS  corners      17 of 17 items passed, 814 s
   PASS  coverage     3 of 3 items passed, 888 s
   PASS  power        4 of 4 items passed, 920 s
   PASS  lvs          7 of 7 items passed, 1034 s
   PASS  routing      6 of 6 items passed, 1328 s
   PASS  constrained  33 of 33 items passed, 1548 s
   PASS  exceptions   3 of 3 items passed, 1548 s
   PASS  clocks       32 of 32 items passed, 1548 s
   PASS  sdc          39 of 39 items passed, 1551 s
   FAIL  equiv        5 of 6 items passed, 1726 s
   PASS  gatesim      24 of 24 items passed, 1804 s
   PASS  ir           3 of 3 items passed, 1906 s
   PASS  rtl          7 of 7 items passed, 2044 s
   PASS  drc          3 of 3 items passed, 3716 s
   PASS  mutants      2 of 2 items passed, 3729 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL nbic_top_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, faults

``equiv`` failed as in top-eco-2, on the tool row of ``signoff/pending``:
``5494 of 5509 registers' next states differ from the synthesised netlist``,
with no counterexample. Under the release bars the row does not hold the
check open, so the patched top's verdict is SIGNOFF FAIL and release 1.2 is
not signed off. Every other check passed: ``frozen`` with no change to
ports, pins, pin order, outline, placement or clock tree but those that
``except`` names (the 36 added flops and the 108 removed start cells,
which allowed 108 changes of placement and 37 of the clock tree, and each
of whose names matched a change), ``lock``, ``rtl`` (124 of 17,494
compare points on random cycles, as in top-eco-2), the goals (363 cells
added, 108 removed, 16 cycles of latency) and ``record``.

The project's own checks, run by the same ``make signoff`` on the final
databases of the clone:

.. code-block:: text

   PASS signoff-tile
   PASS signoff-top
   FAIL signoff-top-eco, log in build/signoff_checks/signoff-top-eco.log
   PASS xcheck
   PASS scan-tile
   PASS scan-top
   PASS flat-timing
   PASS check-slvt
   PASS check-floorplan-tile
   PASS check-floorplan-top
   PASS acceptance
   PASS check-eco-frozen
   PASS xcheck-eco
   PASS scan-top-eco
   PASS flat-timing-eco
   PASS check-slvt-eco
   PASS check-floorplan-top-eco
   PASS acceptance-eco
   17 passed, 1 failed

Flat timing there: release 1.1's top +49.6 ps setup at SS and +4.6 ps hold
at FF in every mode, the patched top +36.2 ps and +4.3 ps, as in the working
tree. SLVT is 10.2% of the tile's cells and 4.7% of each top's. The
power-cycle acceptance at zero delay passed on both tops' final netlists.
The run took from 12:25 to 16:02 on this machine, beside builds and checks
in the working tree and a CI run at lower priority.

What the release bars raised
----------------------------

* A release counts only the main bench. The tile's coverage there is 97.0%
  of lines and 95.3% of branches, and its mutants 30 of 30 and 20 of 20:
  tile mutants 17, 23, 104 and 111, which survived the main bench in
  release 1.1's release run, are caught by it now (the sharpened ``gaps``
  run, ``runs/mutants-1.rst``).
* Release 1.1's top: coverage 98.8% and 96.7%, mutants 28 of 30 and 20 of
  20, with the survivors 6 and 21 that no port can show.
* The patched top: coverage 98.8% and 97.1%, mutants 28 of 30 and 20 of 20,
  with the same two survivors. Of the drawn mutants, 95 lies in release
  1.2's logic (``rail_fault_q || ramp_fault_q`` stuck at 0 in ``irq_q``),
  and the ``registers`` run catches it.
* Sign-off's ``rtl`` check rests 505 of 12,843 compare points of the tile,
  126 of 17,393 of release 1.1's top and 124 of 17,494 of the patched top on
  20,000 random cycles rather than a proof. The project's own proofs cover
  the tile (``make equiv-tile``, in CI) and the patched top's layout with
  scan held off (``make equiv-layout-eco``).
* ``equiv`` of the patched top is the one failure (above).

After the release
-----------------

``make equiv-layout-eco`` and ``make equiv-layout-eco-bad`` were added at
commit 3d8c7be, after the release commit, and run in the working tree on a
layout whose DEF has the MD5 of the release run's
(6adcad2c87fcef63679533b8aac79301): the proof ended EQUIVALENT and the bad
case NOT-EQUIVALENT, as ``runs/eco-2.rst``, *Equivalence*, records. Both
are in ``make signoff`` from that commit on. Later commits change records,
documents, a comment in ``flow/eco.mk`` and the tools' README.
