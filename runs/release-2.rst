Release 1.1
===========

One ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` on a clean
checkout of the repository, with an empty build folder, on this machine.
The checkout stood beside the folder that holds the locked files, so
``lock`` compared them in both release runs, and passed.

* The run began on commit 1a7eeb5: it built the tile from synthesis to its
  final layout, whose DEF is byte for byte that of tile-route-6, and ran
  the tile's release run.
* The top's whole run was still going on, so the make that builds the top
  was stopped once the top's detailed routing had ended, and went on only
  after the checkout had been brought to commit 3b520dc, which adds the
  top's recorded figures to ``runs/signoff.csv`` and changes only records
  and documents. It then built the top to its final layout, whose DEF is
  byte for byte that of top-route-19, ran the top's release run, and then
  the project's own checks.

A release compares its figures with ``runs/signoff.csv`` and cannot record
them, so the figures come from the ordinary whole runs of
``runs/signoff-tile-3.rst`` and ``runs/signoff-top-3.rst``; each release
run's ``record`` check found every figure within its tolerance.

Tile, commit 1a7eeb5:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  lvs          7 of 7 items passed, 243 s
   PASS  grid         7 of 7 items passed, 456 s
   PASS  equiv        5 of 5 items passed, 569 s
   PASS  crossings    4 of 4 items passed, 969 s
   PASS  rtl          6 of 6 items passed, 1059 s
   PASS  coverage     3 of 3 items passed, 1366 s
   PASS  electrical   19 of 19 items passed, 1562 s
   PASS  parasitics   3 of 3 items passed, 1566 s
   PASS  slack        45 of 45 items passed, 1569 s
   PASS  corners      14 of 14 items passed, 1569 s
   PASS  routing      6 of 6 items passed, 1752 s
   PASS  bench        13 of 13 items passed, 1957 s
   PASS  power        3 of 3 items passed, 1958 s
   PASS  exceptions   3 of 3 items passed, 2398 s
   PASS  clocks       15 of 15 items passed, 2399 s
   PASS  constrained  26 of 26 items passed, 2399 s
   PASS  sdc          29 of 29 items passed, 2400 s
   PASS  ir           2 of 2 items passed, 2517 s
   PASS  drc          3 of 3 items passed, 2604 s
   PASS  gatesim      20 of 20 items passed, 2640 s
   PASS  mutants      2 of 2 items passed, 2740 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, commit 3b520dc:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  placement    4 of 4 items passed, 399 s
   PASS  crossings    9 of 9 items passed, 839 s
   PASS  grid         9 of 9 items passed, 932 s
   PASS  macros       7 of 7 items passed, 1006 s
   PASS  power        4 of 4 items passed, 1036 s
   PASS  coverage     3 of 3 items passed, 1038 s
   PASS  bench        15 of 15 items passed, 1065 s
   PASS  equiv        6 of 6 items passed, 1071 s
   PASS  parasitics   3 of 3 items passed, 1178 s
   PASS  electrical   25 of 25 items passed, 1179 s
   PASS  slack        72 of 72 items passed, 1188 s
   PASS  corners      17 of 17 items passed, 1189 s
   PASS  lvs          7 of 7 items passed, 1275 s
   PASS  routing      6 of 6 items passed, 1388 s
   PASS  gatesim      22 of 22 items passed, 1626 s
   PASS  ir           3 of 3 items passed, 1842 s
   PASS  exceptions   3 of 3 items passed, 2234 s
   PASS  clocks       32 of 32 items passed, 2234 s
   PASS  constrained  33 of 33 items passed, 2234 s
   PASS  sdc          39 of 39 items passed, 2236 s
   PASS  rtl          7 of 7 items passed, 2300 s
   PASS  mutants      2 of 2 items passed, 3893 s
   PASS  drc          3 of 3 items passed, 4045 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nbic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks, run by the same ``make signoff`` on the final
databases of the checkout:

.. code-block:: text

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
   10 passed, 0 failed

Flat timing there: setup +49.6 ps at SS and hold +4.6 ps at FF in every
mode, as in the working tree. SLVT is 10.2% of the tile's cells and 4.7% of
the top's. The run took from 01:28 to 04:24 on this machine, beside the
top's whole recorded run, the SDF acceptance run and a CI run, with the
top's build stopped for 26 minutes as described above.

What the release bars raised
----------------------------

* A release counts only the main bench, not the tile bench listed under
  ``[[extra_bench]]``: the tile's coverage is 97.0% of lines and 95.3% of
  branches there, and its mutants 28 of 30 and 18 of 20, above their bars.
  The four mutants that only the tile bench catches survive as in release
  1.0: 17 and 23 (the step size ``k_shift`` of section 0's tracker), 104
  (the equalizer's tap reset) and 111 (the reset of ``err_valid_q``). The
  bench is locked in this release, so no run that catches them was added.
* Sign-off's ``rtl`` check proves the netlists against the RTL, and notes
  that some compare points rest on 20,000 random cycles instead: 505 of
  12,843 in the tile, as since tile-route-1, and 126 of 17,393 at the top
  (62 in release 1.0). The project's own equivalence proof of the placed
  tile (``make equiv-tile``, in CI) proves the tile in full; the top has no
  proof of its own.

Later commits change records, documents and one comment in
``flow/top/global_place.tcl``.
