Sign-off of the routed tile
===========================

A whole run of ``signoff run signoff/nbic_tile.toml`` at commit 4d6154e, on
the routed tile of tile-route-2 (RTL frozen at dd3a488), with the figures
recorded from the run before it. It took 49 minutes at four sessions a time.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  lvs          7 of 7 items passed, 183 s
   PASS  grid         7 of 7 items passed, 235 s
   PASS  electrical   19 of 19 items passed, 866 s
   PASS  parasitics   3 of 3 items passed, 867 s
   PASS  slack        45 of 45 items passed, 869 s
   PASS  corners      14 of 14 items passed, 869 s
   PASS  crossings    4 of 4 items passed, 1076 s
   PASS  routing      6 of 6 items passed, 1145 s
   PASS  power        3 of 3 items passed, 1424 s
   PASS  equiv        5 of 5 items passed, 1793 s
   PASS  bench        12 of 12 items passed, 1992 s
   PASS  exceptions   3 of 3 items passed, 2042 s
   PASS  constrained  26 of 26 items passed, 2043 s
   PASS  clocks       15 of 15 items passed, 2043 s
   PASS  sdc          29 of 29 items passed, 2044 s
   PASS  coverage     3 of 3 items passed, 2058 s
   PASS  rtl          6 of 6 items passed, 2174 s
   PASS  ir           2 of 2 items passed, 2272 s
   PASS  gatesim      18 of 18 items passed, 2764 s
   PASS  drc          3 of 3 items passed, 2791 s
   PASS  mutants      2 of 2 items passed, 2934 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nbic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==========================  ==========
figure                      value
==========================  ==========
setup slack, SS             +36.1 ps
hold slack, FF              +7.5 ps
clock skew                  19 ps
IR drop (limit 0.3%)        0.257%
power at SS, workload       7.22 mW
cells, area                 26,705, 4,196.9 um2
==========================  ==========

The run before it, on the same layout, failed only ``record``, whose
pending row had nothing left to excuse once the figures were written. The
kit has no LVS deck and no antenna rules, so ``lvs`` traced the GDS's metal
to the cells' pins and ``antenna`` was not applicable. ``drc`` checked 36 of
the 81 windows of 10 um. The IR drop, at 86% of the tile's share, has the
least margin of all figures.
