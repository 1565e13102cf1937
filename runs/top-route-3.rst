Routing the top after the closure changes
=========================================

The changes of this round (synchronizers out of the chains, no signal on
M1, hold margins from the gap to sign-off, setup repair held to failing
paths, the tile's denser M5 straps) each moved the top's placement, and the
detailed router then left markers in the spine more than once. This record
lists the routes and what was changed between them.

====================  ==========================================  =========================
run                   change                                      router markers left
====================  ==========================================  =========================
top-route-7           synchronizer first stages out, chain 3      42 at x = 121 um
                      on reg_clk
top-route-8           pair slices fenced to their columns         global route overflow,
                                                                  48 edges at x = 94 um
top-route-10          partial blockage (25%) at x = 108 to        0
                      134 um, no signal on M1
top-route-13          tile with M5 straps at 2.7 um, repair       41 at x = 136 to 138 um
                      valuing slack higher before routing
top-route-15          blockage widened to x = 104 to 150 um       not routed: setup -107 ps
                      at 30%                                      at global route
top-route-16          hold repaired to just under 0 ps, three     42 at x = 136 to 138 um
                      routing calls
====================  ==========================================  =========================

Every marker lies where the register file's and the scanner's wires cross
the pair slices of column 1, and the router reports more nets than tracks
there::

   10 at ( 137.55 105.12 ) - ( 138.08 106.27 ): more nets than tracks
   9 at ( 137.31 100.92 ) - ( 138.01 101.88 ): more nets than tracks

Fencing the pair slices to their own columns spread their seed logic along
the spine and overflowed the global route at the west end of column 1,
where all of it must pass, so the fences were taken out. The partial
blockage keeps the cells at x = 108 to 134 um to a quarter of the rows, and
closed the route once (top-route-10). With the tile's new pins the cells
that it pushes out pile up at its east edge, and a wider blockage cost
107 ps of setup on the scanner's sample inputs. Two further routing calls
left the count at 42. The repair stage then routed on from those wires and
called the router's own mender, which left 32::

   finish_route: 32 markers remain
   [ERROR RCX-0577] 32 faults of the layout; no parasitics are kept.

The stage stops there, since the router's extraction refuses a layout with
shorts, so the top has no final database from this round.

Open: the top's route. The next step is to give the crossing more tracks
rather than to move cells, for example by leaving out the spine's M6 straps
between x = 104 and 150 um, where the static drop has most of its 2.1%
left (0.6 to 0.8% in top-route-10).
