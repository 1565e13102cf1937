Power-cycle acceptance of the final netlists
============================================

``make acceptance`` and ``make acceptance-sdf`` on the final netlists of
top-route-18 and tile-route-5 (commit bdaea90 and later; the bench's drive
time of the SDF run at c8536f9). The bench (``tests/acceptance_tb.sv``) runs
the top and its eight tiles under the peak workload: full-scale PAM16, three
tones on every pair, every loop tracking and the scanner running. Software
then clears the power request; the sequencer switches to the bypass, clamps
and drops ``tile_rail_en``; the rail model lowers ``tile_rail_good``, and
while the rail is off every tile output pin and every tile flop is forced
to X. Software sets the request again, the rail returns after a delay, and
the sequencer resets, warms and opens the clamps. Each cycle the bench
checks that no X reaches an always-on flop or a block output, that the
bypass output is the pair input delayed by the functional latency, and that
every notch of every pair reacquires its tone.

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
wall time                                   93 to 126 s      4,393 s
==========================================  ===============  ===============

Both runs pass. The SDF run takes the cell and wire delays of both levels at
SS from their own parasitics, written for the flat hierarchy. Its first try
drove and sampled the pair ports 0.75 ns behind the falling clock edge, set
for the earlier tree whose mean arrival lay 0.7 ns behind the clk pin; on
the balanced tree (0.59 ns) the inputs of pair 7 then missed setup at
``u_pair7.sample_q[0]`` by 21 ps and the run failed in cycle 128. At
0.64 ns it passes. The cell models report 251 timing checks, all between
1,263 and 1,278 ps, at the first clock edge of the run and before any
checked cycle; none later.

The negative case, ``make acceptance-bad``, leaves one coefficient flop of
tile 5 at X after the rail returns; the bench fails on it (156 errors of pair
5's power-up output, 197 of its ``coef_a``, 165 of its ``out_data``), as it
must.
