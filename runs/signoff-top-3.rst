Sign-off of the top of release 1.1
==================================

A whole run of ``make signoff-top SIGNOFF_ARGS=--record SIGNOFF_JOBS=6``
(``signoff run signoff/nbic_top.toml -j 6 --record``) on the top of
top-route-19 (flow of commit 1a7eeb5: the tile clock trunk, the ordered
always-on chains and no buffering inside global placement of commit
0487306, and the buffer that the repair stage puts at ``tile_rail_en``),
with the tiles of tile-route-6 (``runs/signoff-tile-3.rst``). The run
recorded its figures in ``runs/signoff.csv``. It took 82 minutes at
six sessions a time, beside the release run of the tile and the CI run.

A first whole run on the same layout without that buffer (commit 0487306)
failed ``electrical`` on ``tile_rail_en``, which an OR gate drove with no
buffer between it and the port (in release 1.0 a hold buffer stood there),
and its ``power``, ``ir`` and ``levels`` could not run, because the tile's
own run, going on beside it, had not yet written the tile's report, which
they read. Its other checks passed, with setup +71.3 ps at SS and hold
+4.7 ps at FF.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  placement    4 of 4 items passed, 542 s
   PASS  crossings    9 of 9 items passed, 617 s
   PASS  grid         9 of 9 items passed, 670 s
   PASS  parasitics   3 of 3 items passed, 823 s
   PASS  electrical   25 of 25 items passed, 826 s
   PASS  macros       7 of 7 items passed, 832 s
   PASS  slack        72 of 72 items passed, 851 s
   PASS  corners      17 of 17 items passed, 853 s
   PASS  power        4 of 4 items passed, 1158 s
   PASS  lvs          7 of 7 items passed, 1202 s
   PASS  coverage     3 of 3 items passed, 1466 s
   PASS  equiv        6 of 6 items passed, 1468 s
   PASS  bench        15 of 15 items passed, 1824 s
   PASS  exceptions   3 of 3 items passed, 1903 s
   PASS  clocks       32 of 32 items passed, 1905 s
   PASS  constrained  33 of 33 items passed, 1906 s
   PASS  sdc          39 of 39 items passed, 1908 s
   PASS  routing      6 of 6 items passed, 2086 s
   PASS  gatesim      22 of 22 items passed, 2145 s
   PASS  ir           3 of 3 items passed, 2500 s
   PASS  rtl          7 of 7 items passed, 2814 s
   PASS  mutants      2 of 2 items passed, 4570 s
   PASS  drc          3 of 3 items passed, 4788 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nbic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``lock`` found the eight locked files equal to their locked copies.

===================================  =====================  =====================
figure                               release 1.0            release 1.1
                                     (top-route-18)         (top-route-19)
===================================  =====================  =====================
setup slack at SS, every mode        +25.7 ps               +71.3 ps
hold slack at FF, every mode         +5.3 ps                +4.7 ps
port registers from the mean         52 ps                  16.7 ps
static drop, VDD / VSS / VDD_TILE    1.40% / 1.30% / 0.57%  1.04% / 0.64% / 0.56%
power at the workload, with tiles    68.76 mW               67.40 mW
top's own power                      10.29 mW               9.89 mW
cell area of the top's own cells     4,750.2 um2            4,440.7 um2
placed cells of the top's own        32,736                 28,581
wire length                          510,252 um             460,224 um
===================================  =====================  =====================

The power with the tiles counts each tile at its own sign-off figure (7.19
mW in release 1.1, ``runs/signoff-tile-3.rst``). Coverage is 98.8% of lines
and 96.7% of branches; mutants are caught 28 of 30 and 20 of 20, the two
survivors 6 and 21 being those that no port can show (``README.md``).
``drc`` ran its deck on all 164 windows of the top with its tiles' GDS and
found no marker of a rule that stock blocks keep.

Power of the top's own cells by kind, from sign-off's per-instance table
(``python3 flow/power_by_kind.py build/signoff/nbic_top/power/instances.tsv
nbic_tile``; release 1.0's from its release run's table):

==================  ==============  ==============
kind                release 1.0     release 1.1
==================  ==============  ==============
from synthesis      6.426 mW        6.587 mW
clock tree          1.936 mW        1.803 mW
timing repair       1.301 mW        0.404 mW
repeaters           0.288 mW        1.054 mW
hold buffers        0.322 mW        0.016 mW
port buffers        0.017 mW        0.026 mW
all                 10.289 mW       9.889 mW
==================  ==============  ==============

The hold buffers and timing-repair cells that release 1.1 removed drew
1.15 mW of release 1.0's 10.29 mW of the top's own (11%, by their share of
each kind's count), and with the tiles' 0.31 mW each
(``runs/signoff-tile-3.rst``) 3.6 mW of the design's 68.76 mW (5.2%). The
repeaters that the repairs now add at the top draw 0.77 mW more, most of
them on the tile outputs and many in the edge channels
(``runs/recovery-3.rst``), so the design draws 1.36 mW less in all.

Not part of this run: the project's own checks, which ``make signoff``
runs on the final databases (``runs/release-2.rst``).
