Top after its first sign-off run
================================

Runs top-route-5 and top-route-6 mend what the first whole sign-off run of
the top left open and could not read, and were each judged by a partial
run of the checks concerned (``--only``).

Names of the input buffers
--------------------------

The floorplan named each input buffer and its output net alike, which the
netlist reader of seven checks refuses::

   ERROR: Cannot add cell `\input_pair0_err_data_0' because a signal with
   the same name was already created at final.v:23625.7-23625.29!

The buffers are now ``input_<port>`` and their nets ``buffered_<port>``.
With the same layout otherwise, ``rtl``, ``equiv``, ``gatesim``,
``parasitics`` and ``power`` pass, and ``structure`` and ``crossings`` can run
(their findings stand in the pending list). The hold margin of the flow
went from 10 to 15 ps, after one shift path at FF read -0.04 ps. Setup at
SS read +44.1 ps and hold +0.8 ps.

Supplies of the edge channels
-----------------------------

The first IR run failed both always-on rails::

   fail drop/VDD: 7.0732 % (at most 2.1), 44.6 mV at clkbuf_0_clk (70.956, 9.45)
   fail drop/VSS: 6.9057 % (at most 2.1), 43.5 mV at clkbuf_2_0__f_clk (102.816, 9.72)

The channels along the south and north edges hold the input buffers, the
root of the ``clk`` tree and hold buffers, but the meshes over them carried
``VDD_TILE`` and ``VSS`` with no M7 to reach their M6, so their cells were
fed only by the two pairs of M5 straps in each channel between the tiles,
some 95 um long. The meshes and M7 now cover the edge channels with ``VDD``
and ``VSS``. The other M9 lines over the channels between the tiles carry
``VDD`` from the spine to both edges, and every eighth such line over a tile
carries ``VDD_TILE`` across the spine, so that the two tile rows stay one
net.

==========  ==================  ==================
rail        top-route-5         top-route-6
==========  ==================  ==================
VDD_TILE    3.51 mV (0.56%)     3.57 mV (0.57%)
VSS         43.5 mV (6.91%)     3.85 mV (0.61%)
VDD         44.6 mV (7.07%)     5.21 mV (0.83%)
==========  ==================  ==================

The grid, routing and power checks pass on top-route-6. Power is
67.9 mW, 57.8 mW of it in the eight tiles.

Left open
---------

Hold at FF reads -0.33 ps on ``pair0_in_data[2]`` to its sample register, 2
of 11,731 endpoints, in every mode. ``drc``, ``lvs``, ``clocks`` and the rest
of the whole run were not repeated on top-route-6. Its grid differs from
top-route-4 in M7, M8 and M9 alone.
