Top hold buffers: the tile clock pins and the register tree
===========================================================

Release 1.0's top held 2,845 hold buffers (top-route-18). Followed forward
to the first pin that is not another hold buffer, 1,046 of them end at tile
inputs (462 at ``u_tile4``, 204 at ``u_tile0``, 157 at ``u_tile1``, 132 at
``u_tile6``, 42 at ``u_tile5``, 38 at ``u_tile2``, 11 at ``u_tile3``), 482
at the seed registers of the pair slices (``runs/recovery-4.rst``), 360 at
the scanner's accumulators, mostly their scan inputs, 192 at the register
file's port registers and 253 elsewhere. This record gives the cause of the
first two kinds and the clock tree that removes them (top-route-19, commit
0487306).

Cause
-----

A tile's registers are clocked its own insertion delay after its clock pin:
191 ps at SS and about 107 ps at FF, midway between the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the tile's views at a
20 ps edge. The tree builder takes those delays into its own tree. On the
placement of top-route-18 its report gave latencies of 388 to 688 ps at SS
over its sinks, and it placed the leaf
buffers of the tile pins by the tiles' centres, which lie in the tile rows:
the pins of ``u_tile4`` and ``u_tile6``, on the tile's spine edge, were fed
from the north edge channel across the die to a buffer in the south edge
channel and back over the tile, and came about 85 ps late at FF against the
other tiles. Hold then had to be bought twice: before the late tiles' inputs,
and wherever the spread of the register tree put a launching register early
(the ``sample_q`` registers of pair 4, which feed ``u_tile4``, stood 66 ps
before the registers' mean at FF).

Trials at global route
----------------------

Each trial ran the top in a folder of its own from the stage that changed,
judged at global route by the flow's timing and by the router's
``check_routability`` (tracks over 115% of what detailed routing fills
with ease); the trials are listed in ``runs/runs.csv``. Top-trial-a to c
used the tile of release 1.0, the others that of tile-route-6
(``runs/recovery-1.rst``); all trials order the always-on chains along the
tree as in the tile.

============  =================================================  ======  ========  =========  =========  ==========
run           clock tree                                         placed  hold      setup at   hold at    tracks
                                                                 cells   buffers   SS         FF         over 115%
============  =================================================  ======  ========  =========  =========  ==========
top-route-18  release 1.0, chains by location                    32,726  2,835     +33.0 ps   +2.7 ps    816 [#]_
top-trial-a   the builder's tree, chains along the tree          32,021  2,145     +27.2 ps   +1.4 ps    87
top-trial-b   leaf clusters at most 30 um across                 31,887  1,942     +73.3 ps   +0.2 ps    46
top-trial-c   a buffer beside each tile pin before the tree      31,474  1,709     +26.2 ps   +8.1 ps    80
top-trial-d   the builder's tree, tile of tile-route-6           31,011  2,511     +14.1 ps   +6.9 ps    88
top-trial-e   tile pins on a trunk of their own                  28,907  368       +23.3 ps   +5.8 ps    138
top-route-19  the same, no buffering in global placement         28,580  260       +68.3 ps   +0.1 ps    173
============  =================================================  ======  ========  =========  =========  ==========

.. [#] On top-route-17, whose placement top-route-18 shares; the global
   route of top-route-18 itself was not checked.

Clusters of at most 30 um and a buffer placed beside each pin only moved
which tiles came late: with the buffer beside each pin the tile pins stood
103 to 260 ps before the registers' mean at SS, against the 191 ps wanted.
The builder's own handling of the pins does not reach the balance.

The trunk's first form placed its buffers without joining the spine's cell
group, and legalizing moved them to the edge channels, up to 95 um away
(the trunk to the north edge, the buffer of ``u_tile0`` to the south edge):
the tile pins then came 145 ps late at FF and hold repair took 5,268
buffers, 4,889 of them before the tile inputs. The buffers now join the
spine's group and stay beside their places.

Change
------

``flow/top/tile_clock.tcl``, called from the clock tree stage
(``flow/top/cts.tcl``):

* before the tree, the eight tile clock pins leave the clock net, and the
  builder balances the top's registers alone;
* after it, a trunk of ``BUFx12`` buffers runs along the spine's centre
  line from the clock port, one every 45 um, and a buffer beside each tile
  pin takes the trunk where it passes the pin's column;
* the tile's insertion delay is read from its slow view as handed off
  (``build/nbic_tile/nbic_tile_SS.lib``); where the trunk cannot bring a
  tile pin that far before the registers' mean, the register tree is
  delayed at its root, and ``reg_clk`` follows it as before;
* delay buffers before each tile pin then bring the tile's registers to the
  registers' mean arrival at SS.

On top-route-19 the builder's tree for the registers alone spans 375.9 to
395.7 ps (19.8 ps of skew), the root takes 6 delay stages (mean 577.2 ps at
SS, 312.0 ps at FF), and the tile pins stand at 378.6 to 387.5 ps at SS
against the 386.3 ps wanted, except ``u_tile6`` and ``u_tile7`` at the far
end of the trunk, which one delay stage put at 415.4 ps. The trunk, the
buffers beside the pins and the delays are 65 cells.

Result
------

=======================================  ===============  ===============
top, after routing and the repair stage  release 1.0      release 1.1
                                         (top-route-18)   (top-route-19)
=======================================  ===============  ===============
hold buffers                             2,845            260
of them before tile inputs               1,046            9
clock tree cells                         438              343
placed cells                             32,736           28,581
=======================================  ===============  ===============

Of the 260 hold buffers that remain, 9 end at tile inputs (``u_tile6``),
175 at the register file's port registers (``u_regs``, on ``reg_clk`` behind
the register port's input budgets), 36 at seed registers and 40 elsewhere. Sign-off's clocks
check, flat timing in every mode and the sign-off figures of this top are
in ``runs/signoff-top-3.rst``.
