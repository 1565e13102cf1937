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
``scan_en_*``, ``scan_*_in/out``  west   ``clk``
================================  =====  ===========  ===============================

The south pins run pair 0 to pair 7 from west to east, each pair in the DSP
neighbour's order (``in_data`` LSB first, ``in_valid``, ``err_data``,
``err_valid``, ``out_data``, ``out_valid``). ``out_data`` is zero in every
cycle in which ``out_valid`` is low.

Clocks
~~~~~~

=============  =======  ===================================================
clock          period   requirement
=============  =======  ===================================================
``clk``        1.25 ns  symbol clock from the 800 MBd line rate
``reg_clk``    2.5 ns   same source, rising with every other rising ``clk`` edge
both, shift    10 ns    driven by the tester
=============  =======  ===================================================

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

- ``rst_n`` alone turns the tiles off at once, without the drain steps, and
  clears the sample path and the scanner. Registers survive. If
  ``CTRL.POWER_REQ`` is still set, the tiles power up again once the board
  has shown rail-good low.
- ``reg_rst_n`` alone returns the registers to their defaults. The power
  request falls to 0, which powers running tiles down through the drain steps.

Switched rail
~~~~~~~~~~~~~

The block has no power switch. The board switches ``VDD_TILE`` from
``tile_rail_en`` and reports it on ``tile_rail_good``.

- ``tile_rail_en`` is high from the start of a power-up until the fourth
  cycle of a power-down, and falls at once on a rail fault.
- ``tile_rail_good`` must be high only while ``VDD_TILE`` is within its
  operating range, and must fall after the rail is removed. The sequencer
  leaves its off state only after it has seen rail-good low, so a board that
  holds rail-good high keeps the tiles off.
- Rail-good is synchronized on ``clk`` by a synchronizer without reset, so a
  reset never shows a false low.
- With ``test_mode`` set, ``tile_rail_en`` is forced high, so the board must
  power ``VDD_TILE`` during scan test.

Supplies
~~~~~~~~

==============  =============================  ================================
supply          feeds                          bumps
==============  =============================  ================================
``VDD``         always-on top (spine)          over the spine
``VDD_TILE``    the eight tiles, switched      at least one over each tile
``VSS``         both, shared                   over spine and tiles
==============  =============================  ================================

- Both rails run at the same voltage, 0.63 V at the slow corner and 0.77 V
  at the fast one, so there are no level shifters.
- Bumps sit on a 50 um array on M9, in three rows, with about 8 ``VDD_TILE``,
  3 ``VDD`` and 10 ``VSS`` sites at the first outline of 370 x 190 um.
- Static IR drop is held within 3% per rail at 1.25 times the peak workload,
  split as 0.3% inside the tile and 2.1% at the top.
- There is no retention. Tile state is lost at power-down, and the tiles
  start from reset and fresh seeds after every power-up.

Scan test
~~~~~~~~~

- ``test_mode`` is static and is set for shift and capture. It opens the
  clamps, forces ``tile_rail_en`` high, selects the bypass and lets the tile
  reset follow the synchronized ``rst_n``.
- Scan enables are per power domain. ``scan_en_aon`` and ``scan_en_tile``
  each pass a pipeline register on ``clk``, so they act one ``clk`` edge after
  the pin. Capture is launch-off-shift at 800 MHz.
- Shift runs at 10 ns on both clocks.

================================  ======  ======================================
chains                            count   path
================================  ======  ======================================
``scan_aon_in/out[3:0]``          4       always-on flops, never mixing clocks
``scan_tile_in/out[15:0]``        16      chain k passes chain k mod 4 of the
                                          south tile, then of the north tile,
                                          of column k div 4
================================  ======  ======================================

Interrupt
~~~~~~~~~

``irq`` is an active-high level on ``reg_clk``, set by a rail fault while
``CTRL.IRQ_EN`` is set. Writing 1 to ``FAULT.RAIL_FAULT`` clears it.

Hand-off views
--------------

``make handoff`` builds every level and writes its views to
``build/handoff/<level>/``, with ``<level>`` one of ``nbic_top`` and
``nbic_tile``.

===============  ===================================  ============================================
view             file                                 contents
===============  ===================================  ============================================
layout           ``<level>.gds``                      final layout, the top's with the tiles in it
abstract         ``<level>.lef``                      outline, pins and blockages
slow timing      ``<level>_SS.lib``                   SS 0.63 V 100 C
fast timing      ``<level>_FF.lib``                   FF 0.77 V 0 C
netlist          ``<level>.v``                        routed netlist with scan chains
parasitics       ``<level>.spef``                     extracted from the final layout
functional mode  ``<level>_func.sdc``                 constraints
bypass mode      ``<level>_bypass.sdc``               constraints with the tiles off, top only
shift mode       ``<level>_shift.sdc``                constraints of scan shift at 100 MHz
capture mode     ``<level>_capture.sdc``              constraints of at-speed capture
power intent     ``<level>.upf``                      domains, supplies and isolation
IR maps          ``ir_VDD.png``, ``ir_VDD_TILE.png``  static drop of each rail, top only
===============  ===================================  ============================================

The chip integrates the top's views. The top's netlist instantiates
``nbic_tile``, so a netlist simulation or a flat timing run also reads the
tile's netlist and parasitics.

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
FAULT                      0x00C           rail fault, write 1 to clear
SEQ_TIMING                 0x010           reset and fill cycles of a power-up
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
3. Keep ``SEQ_TIMING.FILL_CYCLES`` at 18 or more (default 24). A smaller
   value selects the tile before its pipeline has filled.
4. Choose the seed source in ``CTRL.SEED_SRC``: 0 for the scanner, 1 for the
   software seeds in ``SW_SEED_i`` (bit 31 valid, ``a`` in
   [-131071, 131071]).
5. Set ``CTRL.POWER_REQ``. The sequencer raises ``tile_rail_en``, waits for
   rail-good, resets the tiles for ``RESET_CYCLES``, opens the clamps, loads
   the seeds and selects the tiles after ``FILL_CYCLES``.
6. Poll ``STATUS`` until ``TILES_ON`` is 1 (``STATE`` 4). A rail that never
   comes good holds ``STATE`` at 1 (RAMP) until ``rst_n``, so software times
   out here and resets the symbol domain.

Seeding
~~~~~~~

- The scanner keeps running while the tiles are off, so seeds are ready at
  power-up. It takes each pair in turn and accumulates 2^``FRAMES_LOG2``
  frames of 32 valid samples, so a full sweep of the eight pairs takes at
  least 4,096 valid samples at the default of 16 frames.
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
