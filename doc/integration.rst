Integration notes
=================

The canceller sits between the echo and NEXT canceller and the equalizer of
a dual-port 10GBASE-T receiver. It takes the eight pair streams, removes radio
ingress with tracking notches per wire pair, and returns each stream 16
``clk`` cycles later. Eight tiles (``nbic_tile``, instances ``u_tile0`` to
``u_tile7``) sit on a switched rail under an always-on top (``nbic_top``).
While the tiles are off, every pair passes through a bypass of the same
latency, so the stream timing seen by the equalizer never changes. The chip
receives one hard macro, ``nbic_top``, with the tiles placed inside it.

Ports, fields and defaults are specified in *Ports and registers*, and the
sequencer in the plan and specification, section *Power sequencer*.

What the chip provides
----------------------

Ports
~~~~~

================================  =====  ===========  ===============================
ports                             edge   clock        budget outside the block
================================  =====  ===========  ===============================
``pairP_*`` streams, P = 0 to 7   south  ``clk``      500 ps input and output delay
``s_axil_*`` register port        west   ``reg_clk``  1,250 ps input and output delay
``clk``, ``reg_clk``              west
``rst_n``, ``reg_rst_n``          west   async
``tile_rail_en``                  west   ``clk``      registered output
``tile_rail_good``                west   async        synchronized inside
``irq``                           west   ``reg_clk``  registered output
``test_mode``                     west   static
``scan_en_*``, ``scan_*_in/out``  west   ``clk``      chain 3 of ``scan_aon_*`` on
                                                      ``reg_clk``
================================  =====  ===========  ===============================

Pin placement
~~~~~~~~~~~~~

The outline is 388.800 x 209.520 um. Signal pins lie on two edges only:
the 296 pair-stream pins on the south edge in M5, and the other 156 pins on
the west edge in M4, within the height of the always-on spine. The pins are
placed on free tracks between the supply straps, so their pitch is not
uniform. Exact positions are in the top's LEF.

South pins run pair 0 to pair 7 from west to east. Within a pair they follow
the DSP neighbour's order, each bus LSB first: ``in_data``, ``in_valid``,
``err_data``, ``err_valid``, ``out_data``, ``out_valid``. Pair 2c lies under
the west half of tile column c and pair 2c+1 under its east half, at a pitch
of about 1.25 um.

=====  ==================  =====  ==================
pair   x, um               pair   x, um
=====  ==================  =====  ==================
0      5.196 to 51.948     4      194.412 to 241.164
1      53.004 to 99.756    5      242.220 to 288.972
2      99.804 to 146.556   6      289.020 to 335.772
3      147.612 to 194.364  7      336.828 to 383.580
=====  ==================  =====  ==================

West pins run from south to north as below, at a pitch of 0.096 um with a
few gaps. Within a group they follow the order of the port tables in *Ports
and registers*, each bus LSB first. ``clk`` sits on the spine's centre line,
with the write side of the register port below it and the read side, the
power and the test pins above it.

==============================================================  ==================
pins, south to north                                            y, um
==============================================================  ==================
``rst_n``, ``reg_rst_n``, ``reg_clk``                           93.996 to 94.284
write address and data, ``s_axil_awaddr`` to ``s_axil_wready``  94.476 to 103.020
write response, ``s_axil_bresp`` to ``s_axil_bready``           103.212 to 103.692
``tile_rail_en``, ``tile_rail_good``, ``irq``                   103.884 to 104.172
``clk``                                                         104.748
``test_mode``, ``scan_en_aon``, ``scan_en_tile``                105.276 to 105.468
scan data, ``scan_aon_in`` to ``scan_tile_out``                 105.564 to 109.980
read address, ``s_axil_araddr`` to ``s_axil_arready``           110.076 to 111.516
read data, ``s_axil_rdata`` to ``s_axil_rready``                111.612 to 115.548
==============================================================  ==================

Pair streams
~~~~~~~~~~~~

The number formats and the sign of the error are agreed with the DSP
neighbour as follows. Every word is a two's complement integer, with the
weight of its LSB given relative to full scale 1.0.

==================  ====  =====  ==============================================
port                bits  LSB    contents
==================  ====  =====  ==============================================
``pairP_in_data``   12    2^-11  sample from the echo and NEXT canceller
``pairP_err_data``  8     2^-11  slicer input minus decision, saturated
``pairP_out_data``  14    2^-13  sample to the equalizer, zero while
                                 ``out_valid`` is low
==================  ====  =====  ==============================================

- The output has the input's scale with two more fraction bits, so an input
  of 100 leaves as 400 in the tiles and in the bypass alike. A PAM16 half
  spacing of 64 input LSBs is 64 error LSBs and 256 output LSBs.
- The error must be the slicer input minus the decision. With the opposite
  sign every notch and FIR weight steps away from the minimum instead of
  toward it.
- The error must come from the equalizer after the canceller, once that
  equalizer has cancelled the notch tail (a decision-feedback equalizer, for
  example). The error of the canceller's own output still holds the tail,
  and with it a tone is often left less than 20 dB down after 20,000 cycles.
- A sample presented in cycle c leaves in cycle c + 16, in every power state.
  The error of a sample must arrive a fixed D cycles after the sample leaves
  on ``pairP_out_data``, with D from 0 to 31, and software writes D to
  ``PAIR_CFG.DELAY``.
- Each stream carries at most one sample per ``clk`` cycle, qualified by its
  valid bit, and gaps are allowed. An error updates the loops only if
  ``err_valid`` is high and its sample was valid.

Clocks
~~~~~~

=============  =======  ===================================================
clock          period   requirement
=============  =======  ===================================================
``clk``        1.25 ns  symbol clock from the 800 MBd line rate
``reg_clk``    2.5 ns   same source, rising with every other rising ``clk`` edge
both, shift    10 ns    driven by the tester
=============  =======  ===================================================

- ``clk`` enters on the west edge at the spine's centre line, and the block
  builds its own trees for both clocks.
- Paths between the two clocks are timed as ordinary synchronous paths on the
  1.25 ns edge pair. The constraints define both clocks at their pins with no
  offset, so the chip must deliver them phase-aligned. Skew between the two
  pins adds to the 40 ps setup and 8 ps hold uncertainty of the constraints
  and must be budgeted at the chip.
- Both clocks must run while a reset is asserted, because every flop of the
  block has a synchronous reset.

Resets
~~~~~~

- ``rst_n`` (symbol domain) and ``reg_rst_n`` (register domain) are
  asynchronous and active low. Each passes a two-flop synchronizer in its own
  domain and acts from the third edge of its clock after the pin falls. A
  low pulse must last at least two cycles of its clock, so that the
  synchronizer sees it even when its first sample is metastable.
- The two resets may be asserted and released in either order. Keep the
  register port idle around a reset, because a write accepted while a pin
  crosses its synchronizer can lose a command strobe.
- The tiles' reset is made inside by the sequencer. The chip supplies none.

A reset of one domain alone behaves as follows.

- ``rst_n`` alone turns the tiles off at once, without the drain steps,
  clears the sample path and starts the scanner again at pair 0. Registers
  survive, and so do the scanner's seeds in ``SEED_i``. If
  ``CTRL.POWER_REQ`` is still set, the tiles power up again once the board
  has shown rail-good low, with those seeds.
- ``reg_rst_n`` alone returns the registers to their defaults and clears
  every ``SEED_i``. The power request falls to 0, which powers running tiles
  down through the drain steps.

Switched rail
~~~~~~~~~~~~~

The block has no power switch. The board switches ``VDD_TILE`` from
``tile_rail_en`` and reports it on ``tile_rail_good``.

- ``tile_rail_en`` is high from the start of a power-up until the fourth
  cycle of a power-down, and falls at once on a rail fault.
- ``tile_rail_good`` must be high only while ``VDD_TILE`` is within its
  operating range, and must fall after the rail is removed. The sequencer
  leaves its off state only in a cycle in which it sees rail-good low, so a
  board that holds rail-good high keeps the tiles off.
- Rail-good is synchronized on ``clk`` by a synchronizer without reset, so a
  reset never shows a false low.
- With ``test_mode`` set, ``tile_rail_en`` is forced high, so the board must
  power ``VDD_TILE`` during scan test.

A power-up and a power-down run as follows, counted in ``clk`` cycles. The
timer values are the defaults of ``SEQ_TIMING``.

=========  =====================  ================================================
state      length                 pins and tiles
=========  =====================  ================================================
OFF                               ``tile_rail_en`` low, tiles clamped, in reset,
                                  bypass selected
RAMP       the board's ramp       ``tile_rail_en`` high, waiting for the
                                  synchronized rail-good
RESET      16 (RESET_CYCLES)      tiles powered, clamped and in reset, clock
                                  running
WARM       24 (FILL_CYCLES)       clamps open, then reset released, then seeds
                                  loaded, while the tile pipelines fill
ON                                tile outputs selected at a sample boundary
DRAIN      4                      bypass selected, clamped, reset asserted, then
                                  ``tile_rail_en`` low
=========  =====================  ================================================

Every tile output is clamped to 0 in the spine whenever ``VDD_TILE`` may be
off or ramping, and the pair outputs then carry the bypass.

Supplies and bumps
~~~~~~~~~~~~~~~~~~

==============  =============================  ================================
supply          feeds                          bumps
==============  =============================  ================================
``VDD``         always-on top (spine)          4, on the spine's row
``VDD_TILE``    the eight tiles, switched      8, one over each tile
``VSS``         both, shared                   12, on every row
==============  =============================  ================================

- Both rails run at the same voltage, 0.63 V at the slow corner, 0.70 V at
  the typical one and 0.77 V at the fast one, so there are no level shifters.
- M8 and M9 carry only supplies. The block's M9 mesh is its supply
  connection, and the chip places a bump on each site below.
- The block's IR analysis feeds each site as an ideal 20 um pad centred on
  it. Drop in the bumps, the package and the board is the chip's own.
- Static IR drop is held within 3% per rail at 1.25 times the peak workload,
  split as 0.3% inside the tile and 2.1% at the top. The maps are in the
  plan, section *Power grid*, and among the hand-off views.
- There is no retention. Tile state is lost at power-down, and the tiles
  start from reset and fresh seeds after every power-up.

The sites lie on a 50 um array at x = 19.4 + 50 k um (k = 0 to 7), in three
rows: on the spine's centre line and 50 um above and below it. Every tile
lies under two sites of its row, one ``VDD_TILE`` and one ``VSS``.

=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
y, um      x 19.4      69.4        119.4       169.4       219.4       269.4       319.4       369.4
=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
154.76     VDD_TILE    VSS         VDD_TILE    VSS         VDD_TILE    VSS         VDD_TILE    VSS
104.76     VSS         VDD         VSS         VDD         VDD         VSS         VDD         VSS
54.76      VSS         VDD_TILE    VSS         VDD_TILE    VSS         VDD_TILE    VSS         VDD_TILE
=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Scan test
~~~~~~~~~

- ``test_mode`` is static and is set for shift and capture. It opens the
  clamps, forces ``tile_rail_en`` high and lets the tile reset follow the
  synchronized ``rst_n``. The output select stays with its own scan flop.
- Scan enables are per power domain. ``scan_en_aon`` and ``scan_en_tile``
  each pass a pipeline register on ``clk``, so they act one ``clk`` edge after
  the pin.
- Chains stay inside one power domain, and no always-on chain mixes the two
  clocks (the report on scan stitching for at-speed coverage, chapter 4).
- Every scan flop passes its bit on from QN, so a chain of odd length
  delivers the pattern inverted.

The lengths below are those of the stitch records, and the scan shift
simulation of the final netlists (``make scan-tile scan-top``) measures the
same lengths and polarities. The clock tree stage of both levels orders
each chain again along the tree's leaves, keeping its flops, its ends and
its length (``flow/common/scan_reorder.tcl``), so the order of the flops
within a chain is that of the final netlists, from which patterns are to be
generated.

=====================================  ===========  =====  ========
chains                                 clock        flops  inverted
=====================================  ===========  =====  ========
``scan_aon[0]`` and ``scan_aon[1]``    ``clk``      1,592  no
``scan_aon[2]``                        ``clk``      1,593  yes
``scan_aon[3]``                        ``reg_clk``  727    yes
``scan_tile[k]``, k mod 4 from 0 to 2  ``clk``      2,128  no
``scan_tile[k]``, k mod 4 = 3          ``clk``      2,130  no
=====================================  ===========  =====  ========

Chain k of ``scan_tile`` passes chain k mod 4 of the south tile, then the
same chain of the north tile, of column k div 4. Each tile holds four
chains of 1,064, 1,064, 1,064 and 1,065 flops.

Capture is launch-off-shift at 800 MHz (At-speed Testing of SOC ICs,
section 3.5). A pattern runs as follows.

1. Set ``test_mode`` and power ``VDD_TILE``. Hold ``rst_n`` and
   ``reg_rst_n`` low for a first unload that reads the reset state.
2. Run both clocks at 10 ns with their rising edges together, and raise
   ``scan_en_aon`` and ``scan_en_tile``. Shifting starts at the second rising
   ``clk`` edge after the pins rise.
3. Shift in, with scan inputs changed away from the rising edges. Chain 3 of
   ``scan_aon`` shifts on ``reg_clk``.
4. Drop both scan enables within the last shift cycle, before its rising
   edge. The pipeline registers still hold 1 at that edge, so every flop
   shifts once more and launches the transition, and they hold 0 from then on.
5. Give one rising edge of ``clk`` 1.25 ns after the launch edge, and one of
   ``reg_clk`` 2.5 ns after it. These capture.
6. Raise the scan enables again and shift out at 10 ns.

Interrupt
~~~~~~~~~

``irq`` is an active-high level on ``reg_clk``, set by a rail fault or a
ramp timeout while ``CTRL.IRQ_EN`` is set. Writing 1 to the FAULT bits that
are set clears it.

Hand-off views
--------------

``make handoff`` writes the views of release 1.3 to ``build/handoff/``:
the tile's in ``nbic_tile/`` and the top's in ``nbic_top/``. They come from
each level's final database, ``10_eco``, the one after the repair against
sign-off's parasitics. The target is a sequence of copies and view writers,
and it builds what is missing first. ``make handoff-tile`` and
``make handoff-top`` write one level each.

================  ================================================  ==============================================
view              file                                              contents
================  ================================================  ==============================================
layout            ``<level>.gds``                                   final layout, the top's merged with the tile's
abstract          ``<level>.lef``                                   outline, pins and obstructions; the tile's is
                                                                    the one that the top was built with
slow timing       ``<level>_SS.lib``                                SS 0.63 V 100 C
typical timing    ``<level>_TT.lib``                                TT 0.70 V 25 C
fast timing       ``<level>_FF.lib``                                FF 0.77 V 0 C
netlist           ``<level>.v``                                     final netlist with scan chains, without taps
                                                                    and fill
parasitics        ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``   sign-off's extraction of the final layout
constraints       ``<level>.sdc``                                   every mode, selected by ``NBIC_MODE``
reference pins    ``<level>_arrival.tcl``                           the register that the port budgets count
                                                                    from, by mode, corner and clock
mode constraints  ``<level>_<mode>.sdc``                            one mode: sets ``NBIC_MODE`` and reads
                                                                    ``<level>.sdc`` from its own folder
power intent      ``<level>.upf``                                   domains, supplies and isolation
IR maps           ``ir_<level>_<net>.png``                          static drop of each supply net of the level
================  ================================================  ==============================================

- The modes are ``func``, ``shift`` and ``capture`` at both levels, and
  ``bypass`` (tiles off and clamped) at the top.
- The constraints read no file outside their folder. The port budgets count
  from the clock pin of a register near the mean clock arrival of the final
  layout (``-reference_pin``), and ``<level>_arrival.tcl`` names that
  register. The register nearest the mean is not the same at every corner,
  so the reader sets ``NBIC_CORNER`` to ``SS``, ``TT`` or ``FF`` before a
  mode file is read, and reads the constraints once for each corner. The
  clocks are propagated.
- The kit has one set of extraction rules, so the three SPEF files hold the
  same values. Sign-off times the slow and the fast corner on them.
- The Liberty views are written from an SDC without driving cells, one
  corner a session, so that no arc counts the driver of the clock port.

The reference pins are taken from the final layout, with sign-off's
parasitics and the kit's timing views, in one timing session for each mode
and corner that reads the flow's own SDC. ``make handoff-check`` then reads
each mode from the hand-off folder at the slow corner, in a session without
the sign-off installation, and passes only where the constraints held by the
timer and the setup and hold slack at every port equal those of the flow's
SDC. It also fails on any file that the constraints read from outside the
folder.

The top's hand-off netlist is its final layout, built from the top's own
synthesis of ``rtl/`` (``build/nbic_top/synth.v``, ``make synth``).
Sign-off's ``equiv`` compares the layout with that netlist, and the
equivalence checker proves the netlist equal to ``rtl/``, with the tiles as
black boxes (``make equiv-top``). A chip flow that runs its own equivalence
check of the top should take that netlist, or ``rtl/`` with scan held off,
as the golden side.

The chip integrates the top's views. The top's netlist instantiates
``nbic_tile``, so a netlist simulation or a flat timing run also reads the
tile's netlist and parasitics, with each tile's SPEF read under its instance
(``u_tile0`` to ``u_tile7``).

Power intent
~~~~~~~~~~~~

- ``PD_AON`` holds the top's own logic on ``VDD`` and ``VSS``. ``PD_TILE``
  holds ``u_tile0`` to ``u_tile7`` on ``VDD_TILE`` and ``VSS``. The tile's
  own UPF has its single domain, with the switched rail on its ``VDD`` pin.
- Every tile output is clamped to 0 in the spine by AND cells that are
  already in the netlist, one per output (``u_pair*/u_clamp/g_bit*/u_cell``),
  enabled by ``isolate_n`` from the sequencer, which is low while the tiles
  are off. The isolation strategy ``ISO_TILE_OUT`` describes these cells, so
  the chip's tools must not insert further isolation.
- Tile inputs need no isolation, because the always-on side drives them.

Software sequence
-----------------

The registers used below are these. Their fields and defaults are given in
*Ports and registers*, section *Registers*.

=========================  ==============  =======================================
register                   address         use here
=========================  ==============  =======================================
ID                         0x000           block and ``NOTCHES``
CTRL                       0x004           power request, interrupt enable,
                                           seed source
STATUS                     0x008           sequencer state, rail-good, tiles on,
                                           fault held
FAULT                      0x00C           rail fault and ramp timeout, write 1
                                           to clear
SEQ_TIMING                 0x010           reset and fill cycles of a power-up,
                                           ramp timeout
FFT_CTRL                   0x014           scanner run, frames, threshold
SEED_CMD                   0x018           seed load, one bit per pair
PAIR_CFG                   0x100 + 0x40 p  notch width, steps, loop delay,
                                           tracking and adaptation enables
SEED_i, SW_SEED_i, COEF_i  0x104 + 0x40 p  scanner seeds, software seeds and
                           and on          tile coefficients of section i
=========================  ==============  =======================================

Power-up
~~~~~~~~

1. After both resets, read ``ID`` to check the port and the number of
   notches.
2. Write ``PAIR_CFG`` of each pair. ``DELAY`` must hold the external loop
   delay D, the cycles from a sample on ``pairP_out_data`` to its error on
   ``pairP_err_data``.
3. Keep ``SEQ_TIMING.FILL_CYCLES`` at 16 or more (default 24). A smaller
   value selects the tile before its pipeline has filled.
4. Choose the seed source in ``CTRL.SEED_SRC``: 0 for the scanner, 1 for the
   software seeds in ``SW_SEED_i`` (bit 31 valid, ``a`` in
   [-131071, 131071]).
5. Set ``CTRL.POWER_REQ``. The sequencer raises ``tile_rail_en``, waits for
   rail-good, resets the tiles for ``RESET_CYCLES``, opens the clamps, loads
   the seeds and selects the tiles after ``FILL_CYCLES``.
6. Poll ``STATUS`` until ``TILES_ON`` is 1 (``STATE`` 4). A rail that never
   comes good ends RAMP after ``SEQ_TIMING.RAMP_TIMEOUT`` units of 4,096
   ``clk`` cycles (1.31 ms at the default of 255) with a ramp timeout, below.
   Set the field above the board's longest ramp. A value of 0 turns the
   timeout off, and RAMP then lasts until the rail comes good or ``rst_n``.

Seeding
~~~~~~~

- The scanner keeps running while the tiles are off, so seeds are ready at
  power-up. It takes each pair in turn and accumulates 2^``FRAMES_LOG2``
  frames of 32 valid samples, so a full sweep of the eight pairs takes at
  least 4,096 valid samples at the default of 16 frames.
- A pair without a valid sample for 1,024 cycles, such as one of a port
  without a link, is passed over and keeps its last seeds. Each such pair
  adds 1,024 cycles to a sweep.
- Clearing ``FFT_CTRL.RUN`` discards the frames accumulated so far.
- To re-seed running tiles, write ``SEED_CMD`` with a bit for each pair. The
  source is ``CTRL.SEED_SRC``, as at power-up. Seeds never load on their own
  while a notch is tracking.
- ``COEF_i`` shows each section's coefficient and its active bit. It reads
  zero while the tiles are clamped.

Power-down
~~~~~~~~~~

1. Clear ``CTRL.POWER_REQ``. The sequencer selects the bypass at a sample
   boundary, clamps, resets the tiles and drops ``tile_rail_en`` in four
   cycles, then returns to ``STATE`` 0 (OFF).
2. The board removes ``VDD_TILE`` and drops rail-good. A request set again
   during the drain is acted on once OFF is reached, after rail-good has been
   seen low.

Rail fault
~~~~~~~~~~

A loss of rail-good after the ramp, while the tiles are in reset, warming,
on or draining, selects the bypass and clamps at once, resets the tiles,
drops ``tile_rail_en``, sets ``FAULT.RAIL_FAULT`` and raises ``irq``.
``STATUS.FAULT_HELD`` is then 1 and the tiles stay off.

1. Read ``STATUS`` and ``FAULT``.
2. Clear ``CTRL.POWER_REQ``, which ends the hold.
3. Write 1 to ``FAULT.RAIL_FAULT``, which clears it and ``irq``. A new fault in
   the same cycle as the clear keeps the bit set.
4. Once the board is ready, set ``CTRL.POWER_REQ`` again.

Ramp timeout
~~~~~~~~~~~~

A rail that is not good within ``RAMP_TIMEOUT`` units ends the ramp. The
sequencer drops ``tile_rail_en`` and returns to ``STATE`` 0 (OFF) with the
tiles clamped, in reset and in bypass, sets ``FAULT.RAMP_TIMEOUT`` and raises
``irq``. ``STATUS.FAULT_HELD`` is then 1. Traffic never stops, because the
bypass stays selected and neither reset is needed.

1. Read ``STATUS`` and ``FAULT``.
2. Clear ``CTRL.POWER_REQ``, which ends the hold.
3. Write 1 to ``FAULT.RAMP_TIMEOUT``, which clears it and ``irq``.
4. Find out why the rail did not come good. A rail that comes good late,
   after ``tile_rail_en`` has fallen, is not taken for a new ramp: the
   sequencer leaves OFF only while the synchronized rail-good is low, so the
   board must remove the rail and drop rail-good first.
5. Set ``CTRL.POWER_REQ`` again, with a longer ``RAMP_TIMEOUT`` if the ramp
   was merely slow.

Open items
----------

- The README states the block's sign-off status, with the commit of each
  level's recorded run, and what remains open.
- The hand-off constraints name fixed registers as the reference pins of
  the port budgets, those nearest the mean clock arrival of the final layout
  in a session of one corner. A session that times several corners at once
  must still take one corner's registers, since the table holds no choice
  across corners. A chip flow that builds the block's clock trees again must
  choose the registers again, because the budgets would then count from
  registers that are no longer near the mean. The flow's own SDC files find
  them with the sign-off installation's SDC helper (``at_mean_arrival``).
- In the tile's ``shift`` mode, OpenROAD's timer passes no rising edge
  through a clock gate whose test enable is held at 1, so with the hand-off
  constraints 2,816 of the tile's 4,257 registers, those behind its 64
  clock gates, have no rising clock edge and their paths are not timed
  (``make clock-edges``; ``func`` and ``capture`` clock all 4,257, and the
  top has no clock gate). Sign-off times them, since its ``clocks`` check
  reaches all 4,257 clock pins in ``shift``. For the same reason the
  hand-off takes the budgets' reference registers in ``shift`` from the
  1,441 ungated registers, where sign-off counts from the same registers as
  in ``func``. A chip flow that times the tile's scan shift flat in that
  timer must give each gate's output a clock of its own, or time shift from
  the tile's timing views, which are written with ``scan_en`` free.
- The three SPEF files are one extraction. A chip flow that times RC corners
  apart must extract the top again with its own corner rules.
- Every chain has been simulated in shift with one launch-off-shift capture
  cycle, but no ATPG patterns have been generated, so fault coverage is not
  known.
- The block's IR run feeds each bump site as a 20 um pad over the M9 lines
  below it. The chip's bump cell, its connection onto M9 and the drop outside
  the block have not been analysed.
- Static drop, at the workload's power, in release 1.3's release run
  (``runs/release-5.rst``): the tile 0.158% on ``VDD`` and 0.180% on
  ``VSS`` against its share of 0.3%; the top 0.92% on ``VDD``, 0.59% on
  ``VSS`` and 0.56% on ``VDD_TILE`` against 2.1%. The maps, drawn by
  ``make ir-maps`` from that run, stand in the plan (section *Power grid*)
  and in each level's hand-off folder.
- The scan chains are ordered along each level's clock tree after it is
  built, so a chip flow that builds the top's tree again must take the
  chain order from the final netlists, or order the chains again.
- The tile clock pins hang on a trunk of their own, with delay buffers
  that bring each tile's registers to the top registers' mean arrival
  (``flow/top/tile_clock.tcl``). A chip flow that times the top from the
  tile's timing views must keep that trunk, or balance each tile's
  ``max_clock_tree_path`` against its own registers.
