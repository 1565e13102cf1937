Early sign-off of the first constraints
=======================================

We ran ``signoff run --early`` on the tile's detail-placed DEF (tile-place-1)
and on the top's synthesized netlist (top-synth-1, tiles as black boxes),
with provisional design descriptions, since the benches' own were not yet
written.

The tile passed at the first attempt. The top failed ``sdc`` in all four
modes:

.. code-block:: text

   FAIL  sdc          23 of 39 items passed, 214 s
     fail input_delay/func: scan_tile_in[0], scan_tile_in[10], ... no [[timing.port]] gives input_ns
     fail driver/func: clk, reg_clk, reg_rst_n and 18 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
     fail input_delay/shift: pair0_err_data[0], ... and 189 more: no [[timing.port]] gives input_ns

The specification's limits give budgets for the pair streams and the
register port in ``func``, ``bypass`` and ``capture`` only. Sign-off wants an
entry for every port that the SDC constrains, in every mode. We added a
``*`` entry to the top's configuration with the pair streams' budget, driver
and load, and an ``irq`` entry at 1.25 ns for the register clock. The
locked entries still bind first for their own ports.

A first try also stopped on a missing typical-corner view of the tile
(``there is no file build/nbic_tile/nbic_tile_TT.lib``). The Makefile now
builds the tile's views at all three corners before the top is judged.

==========  ========  ================  ================  ===========
level       run       sdc               constrained       exceptions
==========  ========  ================  ================  ===========
top         before    23 of 39          33 of 33          3 of 3
top         after     39 of 39          33 of 33          3 of 3
tile        first     29 of 29          26 of 26          3 of 3
==========  ========  ================  ================  ===========

The early run judges neither slack nor the reference pins of the port
budgets, and with ideal clocks ``at_mean_arrival`` gives the plain clock.
The tile took 10 minutes at four sessions a time and the top 3.5 minutes.
