First routed top
================

Runs top-route-1 to top-route-4 took the top from its detail-placed database
through the power grid, the clock tree, global and detailed routing, fill
and the final views (``make final-top``), with the tiles as routed blocks
from the views of tile-route-2. The back-end stages run on 8 threads and
time SS and FF together. Their constraints are the flow's, which leave
``test_mode`` and the scan enables free with the 500 ps budget of a stream
port. Every sign-off mode holds these pins constant or times them at 10 ns,
so the entry check of detailed routing leaves their paths out.

Congestion
----------

The first global route ended with overflow on 1055 gcell edges, all of it
horizontal::

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can
   fill, up to 152% near (131.1, 92.3) um.

Two thirds of it lay in six rows of 148 gcells each over the tiles, where
no horizontal layer is open. Each was one net between two repeaters that
repair had placed in the channels on either side of a tile (``rebuffer637``
at x = 290 um and ``rebuffer6377`` at x = 190 um, both at mid height). The
rest lay in the spine between x = 100 and 150 um, where the wires of the
register file at the west end, of the scanner at the centre and of the pair
slices of column 1 run side by side.

* Fixing the input buffers at their pins first made it worse (2308), because
  the placer then pulled every repair buffer into the channels.
* With the channels beside the tiles kept free of cells, the overflow fell
  to 134, all of it in the spine at x = 100 to 150 um.
* The spine at 80 rows (21.6 um) in place of 74 (19.98 um) removed the rest.
  The floorplan check allows 18 to 22 um.

The crosstalk cures of the repairs then buffered 11,319 nets into and over
the tiles with 12,671 buffers, which no limit asks for. With the cures off,
the repair after global routing adds 30 buffers.

Pin access
----------

The first detailed route (top-route-2) stopped after four rounds with 3075
violations::

   Violations left: 1518 Short on M6, 399 Lef58EolKeepOut on M4, ...

181 of the 183 signal pins of every tile were reached through V5 and M6
inside the tile. The tile's abstract closes M1 to M6 from y = -0.023 to
83.723 um, 23 nm beyond its outline on both edges, which covers the outer
end of each M5 pin, so no wire could enter a pin from the spine. The top
now reads a copy of the abstract whose obstructions on M3 to M6 end at the
outline (``flow/top/tile_abstract.tcl``). The tile's own M5 straps do reach
about 60 nm past its edges, so the top's core straps stop 0.27 um short of
the tiles.

Removing the row pieces beside the tiles (top-route-3) routed clean, but
sign-off's placement check cannot index the missing rows::

   RESULT 1 vector::_M_range_check: __n (which is 404) >= this->size() (which is 159)

The rows stay now, without taps and under blockages. That placement left
the west half of the spine at up to 69% in 20 um bins, against 42 to 57% in
the east half, and the router held 34 to 68 violations around x = 120 um.
A target density of 0.55 and wires that may leave the tracks there cleared
them.

==================  ==========  ========  =========  ==========  ========
run                 overflow    DRC       WNS ps     hold ps     cells
==================  ==========  ========  =========  ==========  ========
top-route-1         2308                  -320.9     -41.0       29313
top-route-2         0           3075      -43.9      +9.2        34663
top-route-3         0           0         -43.0      +6.1        37612
top-route-4         0           0         -39.3      +2.5        32523
==================  ==========  ========  =========  ==========  ========

WNS and hold are the flow's, on extracted wires from top-route-2 on. In
top-route-4 the worst path runs from ``test_mode`` to ``tile_rail_en``. On
paths that sign-off times at speed the global route had +25.9 ps.

Clock tree
----------

The tiles' views give an insertion delay of 219 to 293 ps at SS, and the
tree builder clocks the tile pins that much earlier than the top's
registers, whose mean arrival is then 652 ps at SS. ``reg_clk`` reaches only
the west end and came out at 286 ps, so 12 BUFx4 at its root delay it to
660 ps. At FF the long branches of ``clk`` spread by up to 160 ps, and hold
repair placed 4,610 buffers over the clock-tree and global-route
stages.

Not checked here
----------------

The IR drop, DRC and LVS of the merged GDS and the timing of each mode are
left to the sign-off run of the top.
