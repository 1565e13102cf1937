Hold at FF and the repair stage after routing
=============================================

The first whole run of the top missed hold at FF by 0.33 ps on
``pair0_in_data[2]`` to ``u_pair0.sample_q[2]``, although the flow had
repaired hold with a margin of 15 ps. This record compares the flow's view of
timing with sign-off's, names the differences that were found, and describes
the repair stage that now ends routing at both levels.

How the views differ
--------------------

Three views of the same routed top (run top-route-7 below, before its repair
stage) were compared endpoint by endpoint at FF:

* the flow's: both corners loaded together, the router's own extraction;
* the same session with sign-off's SPEF of each corner read in its place;
* sign-off's ``slack`` check, one corner a session.

=========================================================  =========  =============  ==========
worst hold endpoint at FF                                  flow       sign-off SPEF  sign-off
=========================================================  =========  =============  ==========
``u_pair4.seed_a_q[36]`` SI (sign-off's worst)             +14.38 ps  +13.01 ps      +13.04 ps
``u_pair6.sample_q[7]`` D, a pair input                               +13.48 ps
``tile_rail_en``, timed only in the flow's constraints     +2.72 ps   +1.06 ps       not timed
=========================================================  =========  =============  ==========

Over the 748 worst endpoints the gap between the first two views lies
between -3.7 and +2.1 ps, with a median of -0.6 ps. The flow therefore needs
a few ps of margin against sign-off, not 15. The pair inputs, whose input
delay counts from the mean clock arrival, read the same in all three views
on this layout, and the miss of the first run did not come back.

One real difference was found in the parasitics. On the same tile layout
the router's extraction holds 11% more capacitance than sign-off's (23.63 pF
against 21.29 pF over all nets), with the same rules file and the same via
resistances, and reads setup 7.5 ps worse (+28.7 against +36.2 ps). Sign-off
extracts with OpenROAD's own extractor, so the repair stage reads sign-off's
SPEF rather than the router's.

Where the hold buffers came from
--------------------------------

Most hold buffers did not come from the margin. Setup repair before routing
resized and swapped the threshold of nearly every cell, on met paths too
(19,817 cells at the top's clock tree stage, 5,118 in the tile), and hold
repair then mended what that broke: 2,543 buffers at the top's global route
for 134 endpoints that missed by at most 89 ps. Setup repair now changes
only the cells of failing paths (``tools/hooks``), and the hold margins are
6 ps in the tile and 5 ps at the top. Cell counts after routing:

================  =========================  ========================
kind              tile, before and after     top, before and after
================  =========================  ========================
hold buffers      1,704 and 882              5,635 and 4,640
placed cells      26,705 and 25,699          34,115 and 34,551
================  =========================  ========================

The tile's "after" is tile-route-5, which also routes no signal on M1 and
has M5 straps at twice the density (``runs/drc-1.rst``,
``runs/signoff-tile-2.rst``). With the margin alone (tile-route-3) the
tile held 1,411 hold buffers, and with setup repair held to failing paths
as well 1,444; the rest of the drop came with the routing layers.

At the top the margin alone changed little, and the cells went to setup
repair instead (6,148 against 4,632), because setup repair that changes
only failing cells buffers where it once resized. The top's remaining hold
buffers sit mostly on the seed and configuration
registers of the pair slices, which take data from the register file on
``reg_clk`` and are clocked on ``clk`` behind the seed clock gates, later
than the mean arrival to which ``reg_clk`` is delayed.

The repair stage
----------------

``flow/common/eco.tcl`` runs after routing at both levels as stage
``10_eco``, and its database is the final one. It reads the SPEF that
sign-off extracts from the routed layout (``signoff run --only parasitics``
into ``build/eco_parasitics``), repairs slew and capacitance, then setup at
SS and hold at FF where sign-off's view misses the stage's margin (0 ps for
setup, 4 ps for hold in the tile and 2 ps at the top), legalizes only the new
and resized cells, routes again every net at a changed cell and every net in
the router's last markers, fills and writes the final database, DEF,
netlist and SPEF. Its report is ``reports/10_eco_repairs.rpt``.

Tile, run tile-route-5::

   before repair: setup 53.75 ps at SS, hold 6.19 ps at FF
   repair: 0 cells added or resized or moved, 0 removed
   router markers before repair: 0
   route: 0 nets routed again

Top, run top-route-16, where the router had left 42 markers::

   before repair: setup -11.94 ps at SS, hold 0.29 ps at FF
   repair: 3 cells added or resized or moved, 0 removed

The setup figure is the flow's constraints, which also time paths that no
sign-off mode does. The stage then routed on from the router's wires and
called the router's own mender on what was left (``tools/hooks``), which
left 32 markers, and the stage stopped at extraction. The top has no final
database from this round, and its sign-off is open (``signoff/pending``).

Not checked: the repair stage has not yet routed a change on a layout that
then passed sign-off; on the tile it had nothing to repair.
