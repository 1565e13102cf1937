Tile cells: hold buffers on the scan paths, buffering in global placement
=========================================================================

Release 1.0 placed 25,699 cells in each tile against a synthesized netlist
of 23,293 (``make cell-growth`` on tile-route-5): 882 hold buffers and
1,085 timing-repair buffers among them. Every tile cell counts eight times,
so these were 15,736 cells of the design. This record finds where they
came from and gives the flow that removes them (tile-route-6, commits
d2a71a4 and 3e2e0ad).

Where the hold buffers were
---------------------------

Each hold buffer of tile-route-5 was followed forward to the first pin that
is not another hold buffer. 753 of the 882 end at the scan input (``SI``)
of a register of the gradient delay line (``u_gradients.g_row[*].row_data``),
36 at the ``D`` pins of ``seed_a_q`` and 17 at those of ``in_data_q`` and
``err_data_q``; the rest are single endpoints.

Each of the 64 rows of the gradient delay line has its own clock gate
(``rtl/gradient_delay.sv``), so its registers hang on their own leaf of the
clock tree. The chains were stitched by location before the tree existed
(``flow/common/scan_stitch.tcl``), and neighbours in a chain came from
different rows. Counted on the tree of tile-route-5, 98, 127, 112 and 136
links of the four chains run from a register to one clocked more than 2 ps
later at FF, and each such shift path from ``QN`` to the next ``SI`` misses
hold by up to the difference. The hold buffers came in three steps: 523 at
the clock tree stage, 340 at global route and 19 before.

The 340 of global route came for four endpoints that missed the hold margin
of 6 ps; the rest padded endpoints that met it narrowly. The repair pads
such endpoints on its own for coupling and variation, unless it is told to
keep nothing in hand at endpoints that meet the margin.

Where the timing-repair buffers were
------------------------------------

All 1,085 ``rebuffer`` cells of tile-route-5 were already in the database
after the scan stitch: timing-driven global placement buffered and sized the
netlist on its rough placement (1,222 buffers, 2.6% of the cell area), and
the repairs after placement removed 261 and added 79, as the placement
logs of tile-route-5 gave them.

Changes
-------

* ``flow/common/scan_reorder.tcl``, run in the clock tree stage once the
  tree is built and before any repair: each chain keeps its flops, its two
  ends and its length, and is ordered again by leaf of the tree. The flops
  of one leaf follow one another; from leaf to leaf the chain goes to the
  nearest leaf, where a leaf clocked later at FF costs 3 um of distance for
  each ps beyond 2 ps. The scan checks (``make scan-tile scan-top``) trace
  the chains from the netlist and pass on the final layouts.
* The hold repair at the clock tree stage and at global route pads only the
  endpoints that miss the margin (``tools/hooks/cts.tcl``,
  ``tools/hooks/global_route.tcl``). The margins themselves are those of
  ``runs/eco-1.rst``: 6 ps in the flow and 4 ps in the repair stage after
  routing.
* Global placement leaves the netlist alone
  (``flow/common/global_place.tcl``); the repairs after placement buffer
  what the placed design needs.

Trials at global route
----------------------

Each trial ran the tile in a folder of its own and was judged at global
route by the flow's own timing (both corners, wires of the global route).
The first row is release 1.0's flow, the last that of release 1.1; the
trials are listed in ``runs/runs.csv``.

==============  ===============================================  ========  =========  ============  ===========  ===========
run             flow                                             placed    hold       setup at SS   hold at FF   wire
                                                                 cells     buffers                                length
==============  ===============================================  ========  =========  ============  ===========  ===========
tile-route-5    release 1.0                                      25,699    882        +36.4 ps      +6.4 ps      194,836 um
tile-trial-a    chains ordered along the tree                    25,165    345        +32.7 ps      +8.5 ps      202,312 um
tile-trial-b    the same, padding only endpoints that miss       24,913    93         +32.8 ps      +6.2 ps      202,042 um
tile-trial-c    no buffering in global placement, alone          25,360    1,153      +28.2 ps      +6.9 ps      196,165 um
tile-route-6    all three                                        24,339    127        +30.2 ps      +6.3 ps      202,621 um
==============  ===============================================  ========  =========  ============  ===========  ===========

Ordering the chains along the tree cut the links to a later leaf from 98,
127, 112 and 136 to 9, 12, 12 and 17, and the hold buffers of the clock
tree stage from 523 to 103. The scan wires grow by about 4% of the tile's
wire length. Placement without its own buffering, alone, took more hold
buffers (its placement differs) and cost 8 ps of setup at global route;
with the ordered chains it saves a further 574 cells.

Result
------

The tile of tile-route-6, routed with no router marker, read by sign-off's
parasitics in the repair stage: setup +49.6 ps at SS and hold +4.9 ps at
FF, above the repair stage's margins, so the stage changed nothing.
``make cell-growth``:

==================  ===============  ===============
kind                release 1.0      release 1.1
                    (tile-route-5)   (tile-route-6)
==================  ===============  ===============
from synthesis      23,143           23,258
port buffers        178              178
clock tree          409              280
hold buffers        882              127
repeaters           2                319
timing repair       1,085            177
placed cells        25,699           24,339
==================  ===============  ===============

Placement without its own buffering keeps 115 more buffers of the
synthesized netlist, and the repairs after placement add 319 repeaters and
177 timing-repair buffers where it had added 1,085. The clock tree fell from
409 to 280 buffers. The sign-off figures of this tile, power included, are
in ``runs/signoff-tile-3.rst``.
