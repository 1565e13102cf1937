Top timing repair and repeaters
===============================

Release 1.0's top placed 7,518 repair cells: 6,223 ``rebuffer`` cells,
counted as timing repair, and 1,295 repeaters (top-route-18, ``make
cell-growth``). This record classifies them by the net they serve, names
their cause, and gives what changed (top-route-19, commit 0487306) and
what was tried and withdrawn.

Classes
-------

Each repair cell was followed back through other repair and hold buffers to
the cell or port that drives its net, and forward to the cells that it
serves. On the final databases:

=====================================  ===============  ===============
net served                             release 1.0      release 1.1
                                       (top-route-18)   (top-route-19)
=====================================  ===============  ===============
within the spine (register file,       4,206            2,814
scanner, sequencer, pair slices)
tile outputs, through the clamps       1,178            1,673
into tile inputs                       1,486            993
to output ports (south-edge streams,   641              547
register port)
from input ports                       7                15
all                                    7,518            6,042
=====================================  ===============  ===============

By place, 5,300 of release 1.0's repair cells stood in the spine and 2,201
in the channels along the south and north edges; in release 1.1, 3,568 and
2,463.

Causes and changes
------------------

*Buffering inside global placement.* All 6,223 ``rebuffer`` cells of
release 1.0 were already there after the scan stitch: timing-driven global
placement buffers and sizes the netlist on its rough placement. Global
placement now leaves the
netlist alone (``flow/top/global_place.tcl``), and the repairs after
placement add 2,138 timing-repair cells and 3,904 repeaters, 1,476 fewer in
all, with setup at global route +68.3 ps against +23.3 ps on the same clock
tree (top-trial-e against top-route-19, ``runs/recovery-2.rst``).

*Repair cells outside the spine.* The floorplan holds the top's own cells
in the spine as a cell group (``flow/top/floorplan.tcl``). Not every cell
that the repairs add joins that group (after the repairs of the placement
stage, 1,160 had not), and legalizing keeps those out of the spine, so
buffers of nets between the tiles and the spine go to the edge channels:
the buffer of ``u_tile4/coef_a[5]`` (pin at x = 251.8 um on the tile's spine
edge, load at (188.7, 106.7) um in the spine) stands at (200.9, 9.2) um, in
the south channel, and its net crosses the tile twice. 2,463 of the 6,042
repair cells stand there, among them 1,669 of the 3,614 slew repeaters and
245 of the 290 length repeaters, most on the tile outputs.

Trial withdrawn (top-trial-f): every cell added since the floorplan,
except those on a port's net, joined the spine's group before each
legalization. At global
route the top then placed 27,502 cells (1,078 fewer) with setup at +39.1 ps,
but the router's routability check foretold 3,789 tracks over 115% and
named the die crowded, with the tightest area at (104.9, 98.0) um, where the
wires from the south pins of columns 0 and 1 enter the spine. Detailed
routing left 8,069, 4,190, 3,744, 2,613 and 4,484 violations in its first
five passes and was stopped. The flow keeps the repair cells out of the
group.

Not tried in this release, and listed as open: stronger output buffers in
the tile for its 76 outputs, planned repeaters or layer assignment on the
long crossings, the same group join with room made for it where the south
pins' wires enter the spine, and a register on the tile outputs' path where
a report shows it long by design.
