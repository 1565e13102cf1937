Sign-off of the top of release 1.2
==================================

A whole run of ``signoff run signoff/nbic_top_eco.toml -j 6 --record`` on
the patched top of top-eco-2 (the ECO of ``runs/eco-2.rst``, started at
commit 44d6877), with the tiles of tile-route-6 (``runs/signoff-tile-3.rst``)
and the tile's report of its release 1.1 run for ``levels``. The run
recorded its figures in ``runs/signoff.csv`` under ``nbic_top_eco``. It took
71 minutes at six sessions a time, beside CI and the acceptance simulation
with routed delays. The commits made during the run changed documents,
records, make targets for the hand-off and the wording of the pending row,
so the commit that the run wrote at its end, 5bd47bf with changes to the
README, is not the one it started from.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  frozen       7 of 7 items passed, 262 s
   PASS  placement    4 of 4 items passed, 534 s
   PASS  parasitics   3 of 3 items passed, 708 s
   PASS  electrical   25 of 25 items passed, 714 s
   PASS  slack        72 of 72 items passed, 736 s
   PASS  corners      17 of 17 items passed, 742 s
   PASS  grid         9 of 9 items passed, 792 s
   PASS  bench        16 of 16 items passed, 806 s
   PASS  macros       7 of 7 items passed, 818 s
   PASS  power        4 of 4 items passed, 880 s
   PASS  crossings    9 of 9 items passed, 904 s
   PASS  lvs          7 of 7 items passed, 1052 s
   PASS  routing      6 of 6 items passed, 1430 s
   PASS  gatesim      24 of 24 items passed, 1627 s
   PASS  coverage     3 of 3 items passed, 1746 s
   OPEN  equiv        5 of 6 items passed, 1861 s
   PASS  exceptions   3 of 3 items passed, 1881 s
   PASS  clocks       32 of 32 items passed, 1884 s
   PASS  constrained  33 of 33 items passed, 1884 s
   PASS  sdc          39 of 39 items passed, 1886 s
   PASS  ir           3 of 3 items passed, 2028 s
   PASS  rtl          7 of 7 items passed, 2344 s
   PASS  mutants      2 of 2 items passed, 4212 s
   PASS  drc          3 of 3 items passed, 4244 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN nbic_top_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, faults, record

``equiv`` is open on its tool row in ``signoff/pending``: it reports 5,494
of 5,509 registers as differing from the new synthesis, with no
counterexample (``runs/eco-2.rst``, *Equivalence*). Every other check
passed, among them ``frozen`` (7 of 7: ports, pins, pin order, outline,
placement and clock tree kept, with the 36 added flops and the 108 removed
start cells under ``except``) and the ECO's own goals of at most 500 cells
added and 350 removed.

=================================  ==================  ==================
figure                             release 1.1         release 1.2
                                   (top-route-19)      (top-eco-2)
=================================  ==================  ==================
setup slack at SS, every mode      +71.3 ps            +48.5 ps
hold slack at FF, every mode       +4.7 ps             +4.8 ps
port registers from the mean       16.7 ps             16.7 ps
drop VDD                           1.04%               1.045%
drop VSS                           0.64%               0.638%
drop VDD_TILE                      0.56%               0.563%
power at the workload, SS          67.40 mW            67.43 mW
line and branch coverage           98.8% and 96.7%     98.8% and 97.1%
mutants caught, all and control    28 of 30, 20 of 20  28 of 30, 20 of 20
cells added, removed, resized      N/A                 363, 108, 0
cells moved, nets rerouted         N/A                 0, 740
DRC beyond a stock block's         none                none
=================================  ==================  ==================

The setup slack is that of the patch's path from
``u_regs.fill_cycles_q[3]`` on reg_clk through the sequencer's compare into
``u_sequencer.clamp_q`` on clk. The
two surviving mutants are release 1.1's, 6 and 21, which no port shows. No
mutant was drawn in the new logic; the bench's ``ramp_timeout`` run caught
13 mutants of it made by hand (``runs/eco-2.rst``, *Bench*).
