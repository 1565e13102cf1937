Release 1.3, release run
========================

One ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` on a clean
clone of commit f41239a, with an empty build folder, on this machine, on
2026-12-22 from 15:26 to 16:04. The clone stood beside the folder that
holds the locked files, so ``lock`` compared them in both runs. The run
built everything from the committed files: the tile from synthesis to its
final layout (tile-route-6, DEF MD5 c347e933d664eec9831613f818a022fe) and
the top from ``rtl/`` to its final layout (top-route-20, ``10_eco``, DEF
MD5 c0abb98137da96c95078b1ad860bdebc), then ran both sign-off runs and the
project's own checks on the final databases. Nothing else ran on the
machine.

A release compares its figures with ``runs/signoff.csv`` and cannot record
them. Every recorded figure was measured again and each equals its
recorded value (``record`` 20 of 20 on the tile and 22 of 22 on the top:
among them setup +50.772 and +29.529 ps, hold +4.936 and +6.647 ps,
7.1889 and 67.097 mW, 148,210 and 410,690 um of wire), so
``runs/signoff.csv`` holds this run's figures as they stand; they were
recorded by ``runs/signoff-tile-3.rst`` and ``runs/signoff-top-5.rst``.

Tile, commit f41239a:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  lvs          7 of 7 items passed, 89 s
   PASS  parasitics   3 of 3 items passed, 98 s
   PASS  electrical   19 of 19 items passed, 99 s
   PASS  slack        45 of 45 items passed, 100 s
   PASS  corners      14 of 14 items passed, 100 s
   PASS  crossings    4 of 4 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  bench        13 of 13 items passed, 158 s
   PASS  equiv        5 of 5 items passed, 159 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  drc          3 of 3 items passed, 290 s
   PASS  constrained  26 of 26 items passed, 335 s
   PASS  exceptions   3 of 3 items passed, 335 s
   PASS  clocks       15 of 15 items passed, 335 s
   PASS  sdc          29 of 29 items passed, 335 s
   PASS  rtl          6 of 6 items passed, 350 s
   PASS  gatesim      20 of 20 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  power        3 of 3 items passed, 518 s
   PASS  ir           2 of 2 items passed, 576 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, commit f41239a:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  grid         9 of 9 items passed, 146 s
   PASS  bench        16 of 16 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 218 s
   PASS  electrical   25 of 25 items passed, 229 s
   PASS  slack        72 of 72 items passed, 232 s
   PASS  corners      17 of 17 items passed, 236 s
   PASS  crossings    9 of 9 items passed, 239 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  macros       7 of 7 items passed, 249 s
   PASS  power        4 of 4 items passed, 300 s
   PASS  gatesim      24 of 24 items passed, 311 s
   PASS  routing      6 of 6 items passed, 367 s
   PASS  clocks       32 of 32 items passed, 380 s
   PASS  constrained  33 of 33 items passed, 380 s
   PASS  exceptions   3 of 3 items passed, 380 s
   PASS  sdc          39 of 39 items passed, 381 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  lvs          7 of 7 items passed, 425 s
   PASS  ir           3 of 3 items passed, 591 s
   PASS  rtl          7 of 7 items passed, 806 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  mutants      2 of 2 items passed, 966 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nbic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both verdicts are SIGNOFF PASS under the release bars, with ``lock``
passing in both; nothing was open and ``signoff/pending`` was empty.
Release 1.3 is signed off at commit f41239a.

What the release bars raised
----------------------------

* ``equiv`` of the top compared the final layout with the top's own
  synthesis (``build/nbic_top/synth.v``) and passed 6 of 6, with the scan
  enables and ``test_mode`` at 0 and the scan outputs not compared: 5,546
  registers' next states and 163 outputs proved.
* ``frozen`` is not applicable: the top was laid out again and its
  configuration freezes nothing.
* ``rtl`` passed 7 of 7 on the top and 6 of 6 on the tile; 64 of the top's
  17,524 compare points and 505 of the tile's 12,843 rest on 64 random runs
  of 20,000 cycles rather than a proof.
* A release counts only the main bench. The tile: 97.0% of lines and 95.3%
  of branches, mutants 30 of 30 and 20 of 20. The top: 98.8% and 97.3%,
  mutants 29 of 30 (96.7%, six others proved equivalent) and 20 of 20, with
  mutant 21 surviving (bit 13 of a constant written into the FFT's second
  stage line memory, ``u_fft.u_fft.u_stage2``). The whole run recorded at
  b5240bb (``runs/signoff-top-5.rst``) counted 28 of 30, with mutants 6 and
  21 surviving. Here mutant 6 (a constant bit in the reset branch of
  ``u_tile7.g_section[0].u_filter``) was proved equivalent and not
  counted; that record does not give the change that it drew as number 6.
* ``power`` counted each tile with the 7.189 mW of the tile's own run, and
  ``levels`` passed on the tile's run in the same build.
* Port registers from the mean clock arrival: 29.6 ps on ``clk`` and
  3.0 ps on ``reg_clk`` at SS (limits 62.5 and 125 ps).
* Static drop: the tile 0.158% on ``VDD`` and 0.180% on ``VSS``; the top
  0.92% on ``VDD`` (5.80 mV at ``clkbuf_leaf_12_clk``, (5.9, 96.9) um),
  0.59% on ``VSS`` (3.70 mV at ``clkbuf_leaf_58_clk``, (199.2, 113.9) um)
  and 0.56% on ``VDD_TILE`` (3.55 mV inside ``u_tile0``).

The project's own checks
------------------------

Run by the same ``make signoff`` on the final databases of the clone:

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

The four-state reset check found no unknown output in the RTL nor in the
final netlist of either level (664 cycles of the top, 494 of the tile). Scan shift: 4
chains of the tile and 20 of the top shifted without a failure, with
launch-off-shift capture at every chain end (8 and 40). Flat timing of the
top with the eight tiles: setup +20.3 ps and hold +15.8 ps at SS, hold
+4.9 ps at FF, in ``func``, ``bypass`` and ``capture`` (``shift`` +1,153.5
ps setup at SS). SLVT: 10.2% of the tile's cells, 4.3% of the top's. The
power-cycle acceptance at zero delay passed on the top's final netlist,
every notch reacquired within 7,680 cycles, the worst tone at -40.6 dB at
20,000 cycles.

Hand-off views and IR maps
--------------------------

After the run, in the same clone and build folder, ``make handoff
handoff-check handoff-check-bad ir-maps SIGNOFF_JOBS=8`` (16:05 to 16:41)
wrote the views of both levels to ``build/handoff/nbic_tile/`` and
``build/handoff/nbic_top/`` from the final databases above (the top's GDS
copied with the bytes of ``10_eco.gds``), and drew the five IR maps from
the run's ``build/signoff/<level>`` folders, commit f41239a in each title;
they are the maps in ``doc/images``. The hand-off check read each mode from
the hand-off folder at SS:

.. code-block:: text

   handoff: nbic_tile func SS: 551 constraint lines and the slack at 181 ports as with the source SDC
   handoff: nbic_tile shift SS: 551 constraint lines and the slack at 181 ports as with the source SDC
   handoff: nbic_tile capture SS: 550 constraint lines and the slack at 181 ports as with the source SDC
   handoff: the constraints of nbic_tile read nothing outside their folder and time as the source SDC
   handoff: nbic_top func SS: 1465 constraint lines and the slack at 452 ports as with the source SDC
   handoff: nbic_top bypass SS: 1467 constraint lines and the slack at 452 ports as with the source SDC
   handoff: nbic_top shift SS: 1372 constraint lines and the slack at 452 ports as with the source SDC
   handoff: nbic_top capture SS: 1456 constraint lines and the slack at 452 ports as with the source SDC
   handoff: the constraints of nbic_top read nothing outside their folder and time as the source SDC
   FAIL: the constraints source /opt/signoff/sdc.tcl, outside .../ci/handoff_bad/outside
   FAIL: 360 lines of the constraints differ from the source SDC
   the hand-off check failed both bad cases, as it must

The timing views were written one corner a session: the mean of the first
row of the tile's 152 clock-to-output tables reads 363 ps at SS, 254 ps at
TT and 193 ps at FF, so the fast view does not carry the slow delays.

Outside ``make signoff``
------------------------

In the same clone, ``make acceptance-sdf`` (16:06 to 16:50, 2,598 s of
simulation beside the hand-off) ran the power-cycle acceptance on the
top's final netlist with routed delays at SS: ACCEPTANCE PASS, 30,271
cycles checked with no unknown output, every notch reacquired within 7,680
cycles, the worst tone at -40.6 dB at 20,000 cycles.

CI (``.ci/run`` with an empty HOME) on a clean clone of commit 68c88ed,
which differs from f41239a in documents only, passed 13 of 13 in 16
minutes, from 16:42, beside the end of the acceptance.
