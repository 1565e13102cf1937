Power-cycle acceptance of the final netlists of release 1.1
===========================================================

``make acceptance`` and ``make acceptance-sdf`` on the final netlists of
top-route-19 and tile-route-6 (commit 1a7eeb5, the same netlists at every
later commit), run in the working tree; the release run
(``runs/release-2.rst``) ran the zero-delay case again as part of ``make
signoff``. The bench (``tests/acceptance_tb.sv``) is that of
``runs/acceptance-1.rst``, unchanged: the top and its eight tiles under the
peak workload, a power cycle of the tiles' rail with every tile output and
flop forced to X while it is off, and every notch of every pair required to
reacquire its tone.

==========================================  ===============  ===============
figure                                      zero delay       routed SDF, SS
==========================================  ===============  ===============
cycles simulated                            30,299           30,299
cycles checked, with no unknown             30,271           30,271
outputs checked against the model, a pair   25,079           25,079
bypass outputs checked (input times 4)      4,577            4,577
tile flops unknown when the rail returns    68,112           68,112
notches not reacquired                      0                0
slowest reacquisition, 20 dB                7,680 cycles     7,680 cycles
worst residual at 20,000 cycles             -40.6 dB         -40.6 dB
wall time                                   225 s            6,799 s
==========================================  ===============  ===============

Both runs pass, with the same output, line for line, apart from the cell
models' timing checks and the wall time. The SDF run takes the cell and
wire delays of both levels at SS from their own parasitics and drives and
samples the pair ports 0.64 ns behind the falling clock edge, as in release
1.0; the clock tree stage puts the top's registers 0.577 ns behind the clk
pin on average at SS (0.59 ns in release 1.0, by sign-off's clocks check). The cell models report 229 timing checks, all
between 1,286 and 1,292 ps, at the first clock edge of the run and before
any checked cycle; none later (release 1.0: 251, between 1,263 and
1,278 ps). The SDF run took 113 minutes beside two sign-off runs, against
73 minutes in release 1.0.

The negative case, ``make acceptance-bad``, leaves one coefficient flop of
tile 5 at X after the rail returns; on these netlists the bench fails on it
(157 errors of pair 5's power-up output, 199 of its ``coef_a``, 167 of its
``out_data``, 163 of ``scan_tile_out``), as it must.
