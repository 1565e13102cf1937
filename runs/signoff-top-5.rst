Release 1.3: the top laid out again and signed off
==================================================

Release 1.3 mends the scanner's stall on a silent pair and the seed table's
reset on ``rst_n`` (review S1 and S2). The top was laid out from ``rtl/``
by its own flow (top-route-20) rather than as an ECO of release 1.2's
layout. The tile is unchanged (tile-route-6, DEF MD5
c347e933d664eec9831613f818a022fe, rebuilt byte for byte).

Repair stage
------------

The first run's repair stage put buffers at 13 output ports that clamp
gates drove, and a hold buffer. Extraction then stopped on 32 open nets
(RCX-0577): the insertion had removed their wires, and the route step,
which only collected nets that still had wires, skipped detailed routing.
Every net at a changed cell is now routed again (``flow/common/eco.tcl``).
The next whole sign-off run stopped in ``power`` and ``ir`` on
``output_scan_tile_out\[0\]``, an escaped instance name that the power
analysis could not match to its parasitics; the buffers are now named
without brackets. The layout is otherwise the same.

Sign-off
--------

``signoff run signoff/nbic_top.toml -j 8 --record`` at b5240bb (README and
``runs/signoff.csv`` uncommitted), and ``signoff run signoff/nbic_tile.toml
-j 5`` at the same commit with the final bench:

.. code-block:: text

   SIGNOFF PASS nbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nbic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===================  ===================
figure                      top 1.2 (top-eco-2)  top 1.3 (top-route-20)
==========================  ===================  ===================
setup slack, SS             +48.5 ps             +29.5 ps
hold slack, FF              +4.8 ps              +6.6 ps
port registers from mean    16.7 ps              29.6 ps
placed cells                28,836               26,196
power with the tiles        67.43 mW             67.10 mW
worst static drop           1.045%               0.92%
coverage, lines/branches    98.8% / 97.1%        98.8% / 97.3%
mutants                     28/30, 20/20         28/30, 20/20
==========================  ===================  ===================

The worst setup path runs from ``u_regs.ramp_timeout_q[0]`` on the later
``reg_clk`` tree into ``u_sequencer.clamp_q``. ``equiv`` passed against the
top's own synthesis, which the equivalence checker proves equal to
``rtl/`` (``make equiv-top``, EQUIVALENT in about two minutes).

Own checks
----------

Four-state reset check, scan shift of all 20 chains with launch-off-shift
capture (always-on chains of 1,592, 1,592, 1,593 and 727 flops), SLVT share
4.3%, floorplan checks, flat timing (setup +20.3 ps at SS, hold +4.9 ps at
FF in every mode) and the power-cycle acceptance at zero delay and with
routed delays at SS (6,148 s) passed: every tone at least 20 dB down within
7,680 cycles of the clamps opening, the worst -40.6 dB at 20,000.

Not run: a release run on a clean clone, the hand-off views and
``make handoff-check`` on this layout.
