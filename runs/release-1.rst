Release 1.0
===========

Both levels' release runs (``signoff run --release``), each through
``make signoff`` on a clean checkout of the repository in a folder of its
own, with an empty build folder, on this machine:

* ``make signoff-tile SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` on commit
  bdaea90, and again as the first step of ``make signoff
  SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` in the same checkout;
* that ``make signoff`` went on, after the checkout was brought to commit
  974f411 (which adds the top's recorded figures to ``runs/signoff.csv``
  and changes only records and documents), to the top: it built the top
  from synthesis to its final layout, whose DEF is byte for byte that of
  top-route-18, and ran its release run, and then the project's own checks.

A release compares its figures with ``runs/signoff.csv``, so ``--record``
and ``--release`` cannot go together: the figures come from the ordinary
whole runs of ``runs/signoff-tile-2.rst`` and ``runs/signoff-top-2.rst``,
and each release run's ``record`` check found every figure within its
tolerance. The checkout could not reach the locked files, so ``lock`` was
not applicable there and compared nothing (its line is left out of the
excerpts below); the ordinary runs compared the lock and passed it.

Tile, commit bdaea90:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  lvs          7 of 7 items passed, 162 s
   PASS  equiv        5 of 5 items passed, 352 s
   PASS  grid         7 of 7 items passed, 371 s
   PASS  crossings    4 of 4 items passed, 375 s
   PASS  parasitics   3 of 3 items passed, 457 s
   PASS  routing      6 of 6 items passed, 457 s
   PASS  electrical   19 of 19 items passed, 458 s
   PASS  corners      14 of 14 items passed, 458 s
   PASS  slack        45 of 45 items passed, 459 s
   PASS  bench        13 of 13 items passed, 1075 s
   PASS  exceptions   3 of 3 items passed, 1109 s
   PASS  clocks       15 of 15 items passed, 1110 s
   PASS  constrained  26 of 26 items passed, 1110 s
   PASS  sdc          29 of 29 items passed, 1110 s
   PASS  power        3 of 3 items passed, 1227 s
   PASS  coverage     3 of 3 items passed, 1298 s
   PASS  rtl          6 of 6 items passed, 1320 s
   PASS  gatesim      20 of 20 items passed, 1323 s
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1404 s
   PASS  mutants      2 of 2 items passed, 1455 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nbic_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top, commit 974f411:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  placement    4 of 4 items passed, 270 s
   PASS  crossings    9 of 9 items passed, 465 s
   PASS  bench        15 of 15 items passed, 618 s
   PASS  parasitics   3 of 3 items passed, 642 s
   PASS  electrical   25 of 25 items passed, 645 s
   PASS  slack        72 of 72 items passed, 660 s
   PASS  corners      17 of 17 items passed, 668 s
   PASS  coverage     3 of 3 items passed, 716 s
   PASS  equiv        6 of 6 items passed, 727 s
   PASS  grid         9 of 9 items passed, 793 s
   PASS  lvs          7 of 7 items passed, 966 s
   PASS  power        4 of 4 items passed, 966 s
   PASS  routing      6 of 6 items passed, 1082 s
   PASS  macros       7 of 7 items passed, 1090 s
   PASS  gatesim      22 of 22 items passed, 1140 s
   PASS  ir           3 of 3 items passed, 1506 s
   PASS  clocks       32 of 32 items passed, 1537 s
   PASS  exceptions   3 of 3 items passed, 1538 s
   PASS  constrained  33 of 33 items passed, 1538 s
   PASS  sdc          39 of 39 items passed, 1539 s
   PASS  rtl          7 of 7 items passed, 1696 s
   PASS  mutants      2 of 2 items passed, 3209 s
   PASS  drc          3 of 3 items passed, 3246 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nbic_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project's own checks that ``make signoff`` runs next, on the same
checkout's final databases, all passed, and the command ended with::

   PASS signoff-tile
   PASS signoff-top
   PASS xcheck
   PASS scan-tile
   PASS scan-top
   PASS flat-timing
   PASS check-slvt
   PASS check-floorplan-tile
   PASS check-floorplan-top
   PASS acceptance
   SIGNOFF PASS nbic_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbic_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   10 passed, 0 failed

Flat timing there: setup +14.6 ps at SS and hold +5.3 ps at FF in every
mode, as in the working tree. The run took from 19:36 to 21:24 on this
machine beside other runs, the tile's release run included.

What the release bars raised
----------------------------

* ``--record`` is refused beside ``--release``; ``make signoff`` now takes
  the runs' options from ``SIGNOFF_ARGS``, and the record stays a run of its
  own.
* A release counts only the main bench, not the tile bench listed under
  ``[[extra_bench]]``. The tile's coverage falls from 98.5% to 97.0% of
  lines and from 97.7% to 95.3% of branches, and its mutants from 30 of 30
  to 28 of 30 and from 20 of 20 to 18 of 20, all above their bars. The four
  mutants that only the tile bench catches survive there: 17 and 23 (the
  step size ``k_shift`` of section 0's tracker), 104 (the equalizer's tap
  reset) and 111 (the reset of ``err_valid_q``). No run of the main bench
  that catches them has been written.
