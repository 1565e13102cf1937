Routing the top: relief in two steps
====================================

``runs/top-route-3.rst`` left the top with 42 router markers at x = 136 to
138 um in the spine (top-route-16), where the register file's and the
scanner's wires cross the pair slices of column 1. This record finds the
cause at global route, before any detailed routing, and gives the route
that closed (top-route-17, commit 409b80b).

Cause
-----

The router's own routability check (``check_routability`` on the
global-routed database, 20 s a call) names the same place as the detailed
router: it foretells 3,193 violations in a first detailed pass of
top-route-16, 1,929 tracks over 115% of what detailed routing fills, and
the tightest area at (135.7, 93.5) to (137.9, 95.8) um. Cell density in
4 um bins along the spine of that placement shows why::

   x (um)   108   112   116   120   124   128   132   136   140   144
   density  22%   17%   14%   18%   18%   19%   48%   69%   60%   55%

The single partial blockage (25% at x = 108 to 134 um) pushed its cells to
its east edge, where the bin at x = 136 um holds 69% of its area in cells
and 2,219 pins, 280 of them hold buffers, under the wires that cross
column 1.

Trials at global route
----------------------

Each trial ran the top from the floorplan to global route in a folder of
its own (about 4 minutes) and was judged by ``check_routability`` and by the
slack after the global-route repair (flow's view, SS).

========================================  ===========  ============  ===========  ===============
placement                                  foretold     tracks over   setup at     hold buffers
                                           violations   115%          global       (tree stage)
                                                                      route
========================================  ===========  ============  ===========  ===============
one step, 25% at 108-134 um (top-route-16) 3,193        1,929         -1.7 ps      4,453
no relief, routability-driven placement    4,210        2,760         +0.7 ps      2,477
two steps, 25% and 45% at 134-152 um       1,815        590           -114.0 ps    2,549
two steps, 25% and 55% at 134-152 um       2,698        816           +0.3 ps      3,103
========================================  ===========  ============  ===========  ===============

Routability-driven placement gave the same placement as without it here,
with and without the blockage. The 45% step missed setup by 114 ps on
``scan_en_tile`` to ``scan_en_tile_q[6]``, whose register it drew far from
the west pins. A longer distance between tree buffers (40 and 80 um) was
tried at the tree stage and gave more hold buffers (5,420 and 5,102) and
worse setup, so it was not taken.

Result
------

The two steps of 25% and 55% are the flow's now (``relief_blockages`` in
``flow/top/settings.tcl``). The detailed router closed in 132 s with no
marker left after its first call (7,137 violations after the first
iteration, none after the seventh). The repair stage read sign-off's
parasitics of that route: setup -6.87 ps at SS before repair, +0.83 ps by
its own estimate after resizing three cells; hold +4.45 ps at FF, not
repaired. It routed 11 nets again with no marker. Sign-off's slack check on
the final layout (``--only`` run, not a sign-off) passes every mode: setup
+2.1 ps at SS on ``pair6_in_data[8]`` to ``u_pair6.sample_q[8]``, hold
+4.5 ps at FF.

The clock tree: port skew
-------------------------

Sign-off's ``clocks`` check on that layout (``--only`` run) failed: 65 of
304 port registers lay more than 62.5 ps (5% of the period) from the mean
clock arrival, the worst ``u_pair6.sample_q[2]`` at 78 ps late at SS and
77 ps at FF. Flat timing of that layout, with sign-off's extraction of
both levels, missed setup by 23.7 ps at SS and hold by 33.0 ps at FF on the
input paths of pair 6, whose registers sat that far from the mean (with the
router's own extraction, setup -38.9 ps). The same count showed at global route (63 over, worst +110 ps
at SS, by the flow's estimate), so the tree was judged there:

=========================================  ==========  ===========  ==========  ============
tree stage                                  port regs   worst port   setup at    hold
                                            over 62.5   register     global      buffers
                                                        (SS / FF)    route
=========================================  ==========  ===========  ==========  ============
skew limit 25 ps (top-route-17)             63          +110 / +105  +0.3 ps     4,509
skew limit 25 ps, no useful skew            63          +110 / +105  +0.3 ps     4,509
skew limit 45, 65 or 90 ps                  0           +32 / +35    -34.1 ps    2,935
65 ps, repair leaving paths from test_mode  0           +31 / +34    +33.0 ps    2,968
=========================================  ==========  ===========  ==========  ============

At 25 ps the builder reports that its reserve for routing takes up the
whole limit, and the tree it leaves is 80 to 110 ps late at the east end
of the spine; from 45 ps up it builds one balanced tree. On that tree the
setup repair spent itself on paths from ``test_mode`` (-40.8 ps), which the
flow's constraints leave free with a stream budget and which sign-off holds
constant in every mode, while the scan-enable and reset trees stayed at
-34 ps. The tree, global-route and repair stages now leave paths from
``test_mode`` out of setup repair (commits cfaddcb and 3fa3b7a).

That run (top-route-18) routed with no marker. The repair stage read
sign-off's parasitics: setup +14.6 ps at SS and hold -27.8 ps at FF before
repair (``scan_aon_out[0]`` and nine more), +5.3 ps after 10 hold buffers
and 13 resized cells, 28 nets routed again. Sign-off on the final layout
(``--only slack,clocks,electrical``): setup +25.7 ps at SS, hold +5.3 ps at
FF in every mode, all 32 clock items and 25 electrical items pass. Flat
timing with sign-off's extraction of both levels: setup +14.6 ps at SS,
hold +5.3 ps at FF (``func`` and ``capture``). The top holds 32,736 placed
cells, 2,845 of them hold buffers (4,509 in top-route-17).

Open
----

The tile's input pins still take the most hold buffers (462 before
``u_tile4``), and the trunk's long wires shrink less from SS to FF than the
cells of the tiles' own trees, so the tile pins, clocked early by the
tile's insertion delay, keep a few tens of ps of hold to buy at FF.
