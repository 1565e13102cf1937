Release 1.2: the ramp timeout as a functional ECO of the top
=============================================================

The ramp timeout (``doc/plan.rst``, section *Power sequencer*, *Ramp
timeout*) was applied to release 1.1's top as a patch of its repaired
database, not by a new layout. The tile is release 1.1's. This record
describes the patch, the runs that led to it and the figures of the
final layout, top-eco-2.

The start
---------

The start is release 1.1's top after its repair stage (top-route-19), built
by the released flow from ``rtl/`` as frozen: ``make`` builds it in
``build/nbic_top`` exactly as in release 1.1, and ``flow/eco.mk`` copies its
database, DEF and SPEF to ``build/nbic_top_eco/10_start``. The RTL and bench
changes stand as patches in ``eco/`` (``ramp_timeout_rtl.patch``,
``ramp_timeout_tb.patch``), which ``make eco-src`` applies to a copy of
``rtl/``, ``tb/`` and ``model/``, and the patched top has its own sign-off
configuration, ``signoff/nbic_top_eco.toml``, with the top's limits, a
``[frozen]`` table against the start and goals of its own.

From commit 347dcc7 the patches are applied in the repository: ``rtl/`` and
``tb/`` hold release 1.2's sources, ``signoff/nbic_top.toml`` (the former
``nbic_top_eco.toml``) signs off the shipped top, and release 1.1's sources
for the start are recovered by the reverse patches of ``start/``, which
``make start-src`` applies to a copy in ``build/nbic_top/src``;
``signoff/nbic_top_start.toml`` (the former ``nbic_top.toml``) names release
1.1's top. The runs below were made before that change, under the old
names; the start and the ECO rebuild byte for byte after it.

Synthesis and proof
-------------------

The patched RTL was synthesized with the released top's settings: 21,797
cells and 5,509 flops, against 21,680 and 5,474. The flops differ by 36
added (``u_sequencer.ramp_step_q``, ``ramp_units_q``, ``timeout_first_q``
and ``timeout_event_q``, ``u_regs.ramp_timeout_q``, ``ramp_fault_q``, and
``wr_data_q[23:19]``, which the new field reads) and one removed
(``u_sequencer.rail_low_seen_q``, which the new exit from OFF replaces).
The equivalence checker proves the netlist equal to the patched RTL (``make equiv-eco``,
verdict EQUIVALENT, about a minute).

The patch
---------

``flow/eco/cones.tcl`` reads the new synthesis and follows the data input
of every new register, and of every register whose next state the patch
rewrites (each of the sequencer's, and ``irq_q``), back to registers, ports
and tile pins: 56 registers, 278 cells and 96 boundary nets. The read data
is not copied so. Bits 1 and 16 to 23 of ``rdata_q`` would bring the whole
read multiplexer (review E2); since the start's multiplexer gives 0 in those
bits at FAULT and SEQ_TIMING, ``flow/eco/patch.tcl`` ORs each new field in
at the flop's input, behind a decode of the read index, the pending read
and the register-domain reset (29 cells).

In ``flow/eco/patch.tcl`` the new flops are scan flops of the same drive
and flavor. Each takes the clock leaf net and the scan enable of the
nearest ungated flop of its own module: the 22 new clk flops join
``clknet_leaf_96_clk`` and the 14 reg_clk flops four reg_clk leaves. The
new flops of each module join one always-on chain of their clock, in order
of place, ahead of the nearest existing flop:

=====  =======  ==================================  ======  ======
chain  clock    joined ahead of                     before  after
=====  =======  ==================================  ======  ======
0      clk      ``u_sequencer.tile_reset_q``        1,582   1,603
3      reg_clk  ``u_regs.sw_a_q[6][0][15]``         713     727
=====  =======  ==================================  ======  ======

Chain 0 also loses ``rail_low_seen_q``, whose next stage takes the chain
from its scan input. The old cones' logic that then drove nothing was swept
back to their registers: 107 cells and the one flop.

Every new cell joins the spine's cell group before each legalization, with
every start cell locked (review E3). The cells start at the mean place of
their neighbours, and timing-driven global placement then moves the new
cells alone. Repair sizes and buffers them with every start cell and every
start net that the patch left alone held untouched, and the incremental
global route reroutes the nets whose pins changed. Each new cell and its
place is listed in ``runs/eco-2-patch.txt``, the patch stage's record.

==================================  ===============================
kind                                count
==================================  ===============================
cells added                         363
flops among them                    36
taken from the new synthesis        276
read data join                      29
setup repair buffers                4
hold buffers                        18
start cells removed                 108
start cells moved or resized        0
nets routed again                   483 in the incremental route, 740
                                    in sign-off's count
==================================  ===============================

After the detailed route (no marker), the release 1.1 repair stage
(``flow/common/eco.tcl``, margins unchanged) ran on sign-off's parasitics
of the routed patch over every endpoint (review E4). It found setup at
+36.2 ps and hold at +6.9 ps and changed no cell.

Runs
----

top-eco-1 placed each new cell at the mean place of its neighbours and
repaired with the release 1.1 repair settings. The cone that decides the
sequencer's next state spread over 60 um between the register file and
``clamp_q`` and missed setup by 839 ps on global routes, and repair with
the release 1.1 area setting gave up; its repair also moved start cells by
a site as it legalized buffers. Timing-driven global placement of the new
cells, repair without cell moves and every start cell locked brought the
patch to +6.8 ps before the route. Sign-off then passed setup (+42.2 ps) and
hold (+4.6 ps), but ``electrical`` failed on one pin,
``max_length28270/A`` at 0.329 ns of slew against 0.32: the repair passes
inside timing-driven placement had removed the wires of 838 nets, start
nets among them, the incremental route rerouted 1,314 nets, and a start net
across the die came back longer.

top-eco-2 holds every start cell and every start net that the patch left
alone untouched through placement and repair. The incremental route
reroutes 483 nets, and the repair stage after the route changes nothing.

Timing and checks
-----------------

=================================  ==============  ==============  ==============
figure                             release 1.1     top-eco-1       top-eco-2
=================================  ==============  ==============  ==============
setup at SS, sign-off              +71.3 ps        +42.2 ps        +48.5 ps
hold at FF, sign-off               +4.7 ps         +4.6 ps         +4.8 ps
port registers from the mean       16.7 ps         16.8 ps         16.7 ps
electrical                         pass            1 slew miss     pass
frozen                             N/A             placement and   pass (7 of 7)
                                                   clock tree
                                                   before except
flat timing, setup at SS           +49.6 ps                        +36.2 ps
flat timing, hold at FF            +4.6 ps                         +4.3 ps
placed cells                       28,581          28,837          28,836
=================================  ==============  ==============  ==============

The top-eco-2 figures are those of its whole recorded run
(``runs/signoff-top-eco-1.rst``) and of ``make flat-timing-eco``; those of
top-eco-1 come from partial sign-off runs (``--only
equiv,rtl,frozen,slack,clocks,electrical``). The new worst
setup path, at +48.5 ps in sign-off's func mode at SS, is the patched one
from ``u_regs.fill_cycles_q[3]`` through the sequencer's compare into
``u_sequencer.clamp_q``, which crosses from reg_clk, whose tree is six
stages later at its root, to clk.

On the patched layout the project's checks pass: the scan shift through all
20 chains with the patch's chain lengths, the reset X-check of the top's
netlist, the SLVT share (4.7%), the floorplan check (its routed-wire layer
test was mended to read the wires by the wire decoder, and fails on the
layout with the top layer set to M5, as it must), the power-cycle acceptance
at zero delay and with routed delays at SS (``make acceptance-eco
acceptance-sdf-eco``: no unknown at an always-on flop or output, the bypass
at its latency, every notch back within 7,680 cycles; the delayed run took
95 minutes), and ``make check-eco-frozen``, which holds the ``except``
list to the patch record and failed on an empty list, as it must.

Hand-off
--------

``make handoff-top-eco`` wrote the patched top's views to
``build/handoff/nbic_top_eco`` (layout, netlist, abstract, three Liberty
views and SPEF files under the name ``nbic_top``, the constraints with
their reference pins, the UPF and the drop maps), and ``make
handoff-check-nbic_top_eco`` found each of the four modes at SS, read from
that folder without the sign-off installation, equal to the flow's SDC in
its constraint lines and in the slack at all 452 ports, with no file read
from outside the folder.

Bench
-----

``eco/ramp_timeout_tb.patch`` adds the run ``ramp_timeout``, 23 directed
cases written from the specification and listed in
``doc/design_review.rst``, *Release 1.2*, with traffic on all eight pairs
checked against the bypass at its fixed latency throughout. It takes
127,011 cycles. The recorded sign-off run had the first 20 (121,995
cycles). On release 1.1's RTL 14 of those 20 fail, and each of the other
six failed once with a wrong expectation or stimulus. The last three
(``rst_fault_before`` and ``rst_fault_after``, ``rst_n`` one cycle before
and after a rail fault's event, and ``reg_rst_event``, a timeout event met
by the register-domain reset) each failed once with a flipped expectation
or a moved reset, and pass in sign-off's bench (``--only design,bench``,
16 of 16). ``reg_rst_event`` cannot tell an event lost in the reset from
one taken just before it, since the reset clears both FAULT and ``irq``;
it shows only that an event met by the reset is not recorded. Sign-off's
mutants drew none in the new logic, so 13 mutants of it were made by hand
and run against the bench, and ``ramp_timeout`` caught all 13. The one that
survived at first, a clear of FAULT.RAMP_TIMEOUT winning over a timeout
event in the same ``reg_clk`` cycle, led to the case ``clear_at_event``.

====  ==============================================================
id    change
====  ==============================================================
M01   the timeout compares the units done without the current one
M02   a RAMP_TIMEOUT of 0 no longer turns the timeout off
M03   the timeout ignores rail-good
M04   the ramp count does not restart outside RAMP
M05   the timeout event lasts one cycle
M06   a timeout does not hold the fault
M07   OFF is left with rail-good high (review E1)
M08   a clear of RAMP_TIMEOUT wins over a new event
M09   FAULT bit 0 clears RAMP_TIMEOUT
M10   ``irq`` ignores RAMP_TIMEOUT
M11   RAMP_TIMEOUT resets to 1
M12   a unit ends one cycle early
M13   the first stage of the timeout event never sets
====  ==============================================================

Equivalence
-----------

Sign-off's ``rtl`` check compares the patched layout with the patched RTL
and passes (7 of 7, with 124 of 17,494 points resting on random cycles).
Its ``equiv`` check, against the new synthesis, reports 5,494 of 5,509
registers as differing, with no counterexample. Its ABC step had written
nothing, and the same ABC command on its miter had not ended after 300 s by
hand. With ``patience = 4`` the step ended after about 24 minutes, wrote no
counterexample and left all 5,485 outputs of the 8,316-gate miter neither
proved nor refuted, and the check reported the same registers. Run against release 1.1's unpatched layout, it reports 5,459. With
release 1.1's synthesis as the netlist it passes on that layout in 91 s. The
likely cause, not confirmed, is that the new synthesis maps unchanged logic,
the FFT's among it, into other cells, so that the check has to prove those
cones afresh. The equivalence checker, pairing the two syntheses register by register,
finds 21 registers that differ and leaves 18 undecided; the 16 that it
lists are all read data bits and sequencer registers that the patch
rewrites. The check stood in ``signoff/pending`` as a tool
row until commit 347dcc7, with ``make equiv-layout-eco`` (below), ``make
equiv-eco`` and the ``rtl`` check standing in; its reference was the
cause, not the check (*ECO synthesis*, below).

A proof by the equivalence checker of the patched layout against the patched RTL was first
tried and withdrawn: in replace mode the top's scan-enable pipeline register
powers up free and shifts every chain in the first cycle, and the proof
ended NOT-EQUIVALENT at frame 2 with rst_n and reg_rst_n held for 8 cycles.

Run again alone (``--only equiv``) at commit a472a24 with the same sign-off
version, the check gave the same 5,494 registers in 710 s. The new synthesis
differs from release 1.1's far from the patch (890 full adders against 881,
3,574 AO32 cells against 3,470, and another mix of flop thresholds), so the
check's miter compares adders and products built in different ways, which
the layout, patched with the changed cones only, does not share; the first
ABC step of the check (``&fraig``), run by hand on its 8,316-gate miter, had
not ended after 15 minutes.

``make equiv-layout-eco`` (added at commit 3d8c7be) proves the final
patched layout equal to the patched RTL. Its netlist is written from
``13_eco_repair.odb`` with the scan outputs taken off and the SE pin of
each of the 5,494 scan flops tied to one tie-low cell
(``flow/proof_netlist.tcl``), so that the free scan-enable register cannot
shift the chains; the reference is the patched RTL without the scan
outputs, the tiles are boxes compared at their pins, ``test_mode`` and both
scan enables are held at 0, glitches on clocks and resets are not looked
for, and the hints are those of both syntheses. Verdict EQUIVALENT, in
2 min 51 s on four threads and 1.6 GB, on the final layout that commit
e3257b4 builds from an empty build folder (DEF MD5
6adcad2c87fcef63679533b8aac79301; its repair stage found +36.2 ps and
+6.9 ps and changed no cell, as in top-eco-2). The same job against
release 1.1's RTL (``make equiv-layout-eco-bad``) ended NOT-EQUIVALENT
(exit 1), with ``tile_rail_en`` the first output found to differ. The proof
says nothing of scan, whose shift and capture the scan checks cover, and
nothing of glitches.

ECO synthesis
-------------

The stand-alone synthesis of the new RTL is not the netlist that the
layout implements: outside the patch it builds the arithmetic in other ways
(above), while the layout keeps release 1.1's. From commit 347dcc7 the
shipped top's ``files.synth`` is the ECO synthesis
(``flow/eco/eco_synth.tcl``, ``make eco-synth``): release 1.1's synthesized
netlist with the edits of the patch, read from the same patch description
(``reports/cones.tcl`` and the read fields of ``flow/eco/settings.tcl``),
and no scan, clock tree or repair cells. The new flops keep synthesis's
plain flops. The stage holds its edits to the layout's patch record
(``runs/eco-2-patch.txt``) and fails where they differ. In the working
tree's build it added 343 cells (the 36 flops, 278 cone cells and 29 read
gates) and removed 103 of release 1.1's synthesis, the same 103 start cells
that the layout's patch removed; the layout's patch removed 5 more, which
only the layout had (``load_slew28117`` and four others, repair buffers of
release 1.1), and its own repair took out 2 of the cone's cells
(``eco__24392_``, an inverter, and ``eco__26282_``, an INVx8), which the
ECO synthesis keeps. It holds 21,920 cells.

- ``make equiv-eco-synth``: the equivalence checker proves the ECO
  synthesis equal to the new RTL, with the tiles as boxes and the hints of
  both syntheses: EQUIVALENT, no point undecided, 41 s on four threads.
- ``make equiv-eco-synth-bad``: the same proof against release 1.1's RTL
  ends NOT-EQUIVALENT (exit 1), as it must.
- Sign-off's ``equiv`` of the patched layout against the ECO synthesis
  (``signoff run --only equiv`` in the working tree at commit 98ab319 with
  ``files.synth`` changed, on the layout of DEF MD5
  6adcad2c87fcef63679533b8aac79301): 6 of 6 items passed in 116 s, with
  the note that nothing failed under the pending row. The row was then
  removed.

Both proofs run in ``make signoff``. From the same commit, ``rtl/`` and
``tb/`` hold release 1.2's sources and release 1.1's top, the start, is
built from a copy with the reverse patches of ``start/``; its synthesis,
repaired layout (DEF MD5 ef19b74448372ac6b2432c60b15a5179), the ECO's
routed layout and the final layout rebuilt byte for byte as before.

Release run
-----------

The release run of release 1.2, with ``--release`` on a clean clone of
commit e3257b4, is recorded in ``runs/release-3.rst``: the patched top
passed every check but ``equiv`` there. The second, on a clean clone of commit 75ac1f0 with
the ECO synthesis as the reference of ``equiv``, gave SIGNOFF PASS on the
tile and the shipped top (``runs/release-4.rst``).
