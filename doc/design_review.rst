Design review
=============

The plan was reviewed by readers who had only the requirements and the plan,
each working concrete cases through it. A second round read the plan and the
requirements again for cases the first had missed. Every finding below is
either fixed in the plan or stated with the reason it stands. Each serious
finding has a bench run, a check or a flow run that shows it. Bench runs are
named by their ``+test=`` argument in ``designs/nbic_top.json``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A unit that stalls on its input valid lets a sample followed by three
       idle cycles leave at cycle 19, an error update its coefficient at cycle
       9, and the bypass run three samples ahead of the tile.
     - serious
     - The pipeline never stalls. Valid travels with each sample, only
       recursion state is enabled by valid, and t[n] reads a held s[n-2]
       after a bubble. Reset overrides every enable and clock gate.
     - bench ``gaps``: random valid gaps on every pair at every K_SEL,
       output and COEF_i compared with the model at constant latency,
       bypass switch during gaps, valid errors on bubbles and invalid errors
       carrying data ignored, sparse samples after a restart from reset;
       ``scan_gaps``: the scanner under gaps
   * - R2
     - Mirror bins seed a second notch on one tone, a tone between bins seeds
       two notches, and bins 0 and 16 seed a = -2 or +2.
     - serious
     - Candidates are local maxima of bins 0 to 16, neighbours of a taken bin
       are skipped, and seeds lie on a quarter-bin grid clamped to 0.25 to
       15.75.
     - bench ``seeds``: unequal tones at bins 5, 9 and 13, a tone between
       bins with a weaker one elsewhere; scanner unit test against the model
   * - R3
     - One gradient delay for every section misaligns all but one; for a tone
       at bin 8 a 6-cycle error reverses the first notch's update.
     - serious
     - Each section's gradient and each FIR regressor is read at its own
       depth, derived from ``NOTCHES``, plus the programmed delay D.
     - bench ``converge_d0`` and ``converge_d31``: tones across the band,
       bin 8 included
   * - R4
     - Configuration launched on ``reg_clk`` reached ``clk`` flops inside the
       tile, which does not receive ``reg_clk``.
     - serious
     - Configuration and command strobes are retimed onto ``clk`` in the pair
       slice, so every tile port is on ``clk``.
     - tile constraints name only ``clk``; the top's crossing and
       constrained checks
   * - R5
     - After reset the clamps are closed, so tile chains shift out a
       constant, and scanned sequencer flops toggle the clamps while
       shifting.
     - serious
     - ``test_mode`` overrides the sequencer outputs (clamps open, rail
       request high, tile reset from the synchronized ``rst_n``). Shift and
       capture set ``test_mode`` by case analysis.
     - scan shift simulation through every chain from reset (first full
       pass)
   * - R6
     - With ``rst_n`` alone asserted, writes of a seed command or a fault
       clear completed and were lost.
     - serious
     - AXI ready signals are low while either synchronized reset is
       asserted.
     - bench ``resets``: each reset alone in mid-traffic, an access in the
       first cycle after each reset ends
   * - R7
     - A power request back on before the board's rail-good has fallen
       started the tile on the stale rail-good.
     - serious
     - OFF is left only after the synchronized rail-good has been seen low.
       RAMP waits for it to rise.
     - bench ``power``: rail-good falling 1 us after the request, off-on
       within that time
   * - R8
     - Alternating bumps left two tiles of a row without a switched bump, and
       a 20% mesh dropped more than the top's share.
     - serious
     - Bumps shared out by current with one ``VDD_TILE`` bump over each tile
       at least, pad-sized feed areas, straps sized by calculation, IR taken
       at SS, split 0.3% tile and 2.1% top.
     - top sign-off IR run at SS with the bump map (first full pass)
   * - R9
     - The die figures did not add up and 75 um is not an even number of
       rows.
     - minor
     - Die derived from tiles, spine and channels. Tile height an even
       number of rows.
     - floorplan check script
   * - R10
     - A design placed 62 ps short gains only 20 to 45 ps in routing and
       loses OCV on the tree.
     - minor
     - The trial bar stays at 5%. Closure asks for placed WNS of 0 or better
       before detailed routing.
     - run table in ``runs/``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A strong tone midway between bins is seeded half a bin (0.098 rad)
       away. With k = 4 the notch passes most of the tone, the slicer picks
       the adjacent level, and the folded error drives a away from the tone.
     - serious
     - Seeds are interpolated to a quarter bin from the power of the peak
       bin against its larger neighbour, so a seed is at most an eighth of a
       bin off.
     - bench ``converge_d0`` and ``converge_d31`` with a strong tone at bin
       4.5; scanner unit test with a tone at bin 4.5
   * - S2
     - A short ``rst_n`` pulse clears a reset rail-good synchronizer, which
       the sequencer then takes as rail-good seen low, and the old high level
       starts the tiles on a collapsing rail.
     - serious
     - The rail-good synchronizer has no reset, so it keeps following the
       pin through a reset.
     - bench ``power``: a 20-cycle ``rst_n`` pulse with the rail-good still
       high
   * - S3
     - Tones near 400 MHz or below 12.5 MHz put their power into bins 16 or
       0, which were never candidates, so they were never seeded.
     - serious
     - Bins 0 and 16 are candidates. Their seeds are clamped to quarter bins
       0.25 and 15.75, inside the tracker's range.
     - bench ``seeds`` with tones at bins 0.28 and 15.68; scanner unit test
   * - S4
     - With fewer tones than notches, spare notches were seeded on data
       ripples or left with no defined seed.
     - serious
     - A seed is valid only if its bin holds at least a programmed ratio of
       the average power. A section without a valid seed is inactive and
       passes its input at the same latency.
     - bench ``seeds`` with one tone on a pair; scanner unit test
   * - S5
     - After a rail fault with the request still set, the sequencer left OFF
       at once and switched the rail back on into the short.
     - serious
     - A fault is held in OFF until software has cleared the power request.
     - bench ``power``: rail fault with the request left set
   * - S6
     - The sign of the slicer error and the binary point of the 14-bit output
       were not stated, so the loops could diverge with a real equalizer and
       the output could step by a factor of 4 at each switch.
     - serious
     - The error is slicer input minus decision, with its LSB at 2^-11, and
       both updates subtract. The output has two fraction bits in the tile
       and in the bypass.
     - bench ``bypass``: identical output across switches with the tile
       passing its input; the model's loops converge with this sign

Release 1.2
-----------

One reader worked cases through the ramp timeout and its ECO with the
requirements, the plan and the released specification. The findings are
below. Their bench run, ``ramp_timeout``, is listed in
``designs/nbic_top.json`` and runs its cases in turn; ``+case=NAME``
runs one alone. E7 came from release 1.2's first release run
(``runs/release-3.rst``). Rows E2 to E5 and E7 concern release 1.2's ECO of
the top, whose scripts and targets run at commit 1d8a80d. From release 1.3
on, the top is laid out from ``rtl/`` by its own flow (plan, *Releases*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With ``RAMP_TIMEOUT`` at 1, OFF is entered at cycle 4,097 with
       rail-good low. A rail that comes good at 4,160 and a request cleared
       and set again by 4,400 start a new RAMP on the late rail-good, and the
       tiles run until the board's switch-off drops it, a rail fault.
     - serious
     - OFF is left only in a cycle in which the synchronized rail-good is
       low.
     - bench ``ramp_timeout``, cases ``late_rail`` and ``good_after``: the
       request cleared and set again while the late rail-good is high, OFF
       kept until it falls and RAMP in the cycle after
   * - E2
     - Copied whole, the fan-in cones of read data bits 1 and 16 to 23
       bring the read multiplexer, some 440 gates and 36 flops, and leave
       about 350 start cells dead, which ``[frozen]`` then finds removed.
     - serious
     - The new fields join the read data at the flops' inputs, where the
       start's multiplexer gives 0 for them. Only the sequencer's registers
       and ``irq_q`` take their cones whole. The added flops and the
       removed start cells are listed under ``except``.
     - sign-off ``frozen`` on the ECO's top, with cells added and removed
       in ``runs/eco-2.rst``; ``make check-eco-frozen`` holds the list to
       the patch
   * - E3
     - New cells outside the spine's group are legalized into the edge
       channels, 84 um or more from the sequencer.
     - serious
     - Every new cell joins the spine's group before each legalization,
       with every start cell locked.
     - the patch record lists each new cell's place (``runs/eco-2.rst``);
       the floorplan check on the ECO's layout
   * - E4
     - The ECO's route moves untouched wires and clock trunks, which a
       repair of the patch's own paths never sees.
     - serious
     - Placement's timing passes and the patch's repair touch no start
       cell or start net. After the route the release 1.1 repair stage runs
       on sign-off's parasitics over every endpoint.
     - sign-off ``slack``, ``clocks`` and ``electrical`` on the ECO's top;
       flat timing in every mode
   * - E5
     - The reviewer read the top's configuration as naming release 1.1's
       RTL.
     - not a fault
     - The repository holds one design: ``rtl/`` and ``tb/`` are release
       1.2's and ``signoff/nbic_top.toml`` names them; only the start
       database comes from release 1.1, built from release 1.1's sources
       that ``make`` recovers with the reverse patches of ``start/``
       (``signoff/nbic_top_start.toml`` names that top).
     - ``lock`` and ``design`` on ``signoff/nbic_top.toml``; ``make
       start-src`` in CI
   * - E6
     - ``rst_n`` in the cycle after a timeout cuts the two-cycle fault
       event, so ``reg_clk`` may miss it. A rail fault has the same case.
     - minor
     - The plan states the outcome for a synchronized ``rst_n`` first low
       in each cycle around the event.
     - bench ``ramp_timeout``, cases ``rst_event_before``,
       ``rst_event_edge``, ``rst_event_no_edge``, ``rst_event_after``,
       ``rst_fault_before``, ``rst_fault_edge``, ``rst_fault_no_edge`` and
       ``rst_fault_after``: FAULT and ``irq`` at both ``reg_clk`` phases,
       and a register read in the first cycle after the reset
   * - E7
     - Sign-off's ``equiv`` of the patched top against a stand-alone
       synthesis of the new RTL reports 5,494 of 5,509 registers as
       differing, with no counterexample, and decides none: that synthesis
       builds logic outside the patch in other ways (890 full adders
       against 881), so it is not the netlist that the layout implements.
     - serious
     - ``files.synth`` is the ECO synthesis, release 1.1's synthesized
       netlist with the patch's cells added and removed as on the layout
       (``flow/eco/eco_synth.tcl``), proved equal to the new RTL by the
       equivalence checker and seen to fail against release 1.1's RTL. The
       stand-alone synthesis stays as the source of the patch's cones.
     - sign-off ``equiv`` of the shipped top; ``make equiv-eco-synth`` and
       ``make equiv-eco-synth-bad`` in ``make signoff``

The run's other cases check the plan's outcomes directly (section *Power
sequencer*, *Ramp timeout*, and section *Clocks and resets*). Every case
keeps samples on all eight pairs and compares each output with its input
at the fixed latency.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - case
     - checks
   * - ``timeout_1``, ``timeout_2``
     - ``tile_rail_en`` low from the cycle after RAMP cycle 4,096 x
       ``RAMP_TIMEOUT``, ``irq`` one ``reg_clk`` cycle after the edge that
       takes the event, STATUS and FAULT, OFF held while the request stays
       set, FAULT cleared by writing 1 alone, then a clean power-up
   * - ``good_before``, ``good_at``
     - synchronized rail-good first high one cycle before and in the cycle
       of the timeout: RESET, no fault, ON
   * - ``good_after``
     - rail-good one cycle after the timeout: the timeout and its fault
   * - ``timeout_0``
     - ``RAMP_TIMEOUT`` 0: RAMP past three units, no fault, then ON
   * - ``write_at``, ``write_larger``, ``write_zero``
     - ``RAMP_TIMEOUT`` written during RAMP to the units done, to a larger
       value, and to 0 and later to a value below the units done
   * - ``clear_at_event``
     - a write of 1 to FAULT.RAMP_TIMEOUT acting in the ``reg_clk`` cycle
       of a new timeout event: the bit stays set and ``irq`` rises
   * - ``rst_ramp``
     - ``rst_n`` alone in RAMP: OFF, no fault, fields kept, a new RAMP and
       a full count
   * - ``reg_rst_ramp``, ``reg_rst_good``
     - ``reg_rst_n`` alone in RAMP: defaults, the count kept, a timeout
       whose hold ends at once, or a late rail that runs through ON
       straight to DRAIN
   * - ``reg_rst_event``
     - a timeout event taken by the ``reg_clk`` edge at which the
       synchronized ``reg_rst_n`` first acts, the third edge after the pin
       falls: ``tile_rail_en`` low after the timeout, FAULT 0 in the first
       access after the reset, and ``irq`` low throughout

Release 1.3
-----------

Two faults of the top were seen at its ports with release 1.2's
specification. Each failing case below is now a part of a bench run, which
fails on release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``FFT_CTRL`` RUN 1, FRAMES_LOG2 1, THRESHOLD 0, tones of 900 LSBs on
       pairs 0 to 3 and ``in_valid`` low on pairs 4 to 7, as on a port
       without a link. The scanner waits on pair 4 for ever, so tones moved
       by eight bins leave ``SEED_0`` of pair 0 at the old bin's seed
       (0x8002564a) 35,840 cycles later, and every later start-up load with
       ``SEED_SRC`` 0 takes stale seeds.
     - serious
     - A pair without a valid sample for 1,024 cycles in a row, outside the
       peak pick, is passed over and keeps its seeds (plan, *Ingress
       scanner*).
     - bench ``scan_gaps``, part ``silent_pairs``: pairs 0 to 3 show the
       seeds of their new bins within three sweeps, and ``SEED_i`` of
       pairs 4 to 7 stay 0
   * - S2
     - ``rst_n`` alone for 4 cycles in ON, with ``POWER_REQ`` set and a
       board that raises rail-good 40 cycles after ``tile_rail_en``. The
       tiles are back in ON about 110 cycles later, but the start-up load
       takes the seed table that ``rst_n`` has cleared, so every ``COEF_i``
       reads 0 and tones stay less than 20 dB down.
     - serious
     - The seed table takes the synchronized ``reg_rst_n`` instead of
       ``rst_n`` (plan, *Clocks and resets*; ``SEED_i`` in the interface).
     - bench ``resets``, part ``seed_table``: ``SEED_i`` kept through
       ``rst_n`` alone, ``COEF_i`` equal to the start-up load of those seeds
       after the return to ON, every ``SEED_i`` 0 after ``reg_rst_n`` alone

