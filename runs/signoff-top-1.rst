Sign-off of the routed top
==========================

A whole run of ``signoff run signoff/nbic_top.toml`` on the routed top of
top-route-4 (commit 9255440, RTL frozen at dd3a488), started before the tile's
passing run existed. It took about 76 minutes, most of it in ``drc``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  gatesim      11 of 12 items passed
   PASS  size         2 of 2 items passed
   OPEN  equiv        0 of 1 items passed
   OPEN  rtl          0 of 1 items passed
   OPEN  structure    0 of 1 items passed
   OPEN  crossings    0 of 1 items passed
   N/A   frozen       0 of 0 items passed
   FAIL  placement    4 of 5 items passed
   FAIL  macros       7 of 8 items passed
   FAIL  grid         9 of 10 items passed
   FAIL  routing      6 of 7 items passed
   FAIL  antenna      0 of 1 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   OPEN  drc          3 of 4 items passed
   FAIL  lvs          7 of 8 items passed
   FAIL  corners      17 of 18 items passed
   OPEN  parasitics   0 of 3 items passed
   OPEN  slack        71 of 72 items passed
   FAIL  clocks       32 of 33 items passed
   FAIL  electrical   25 of 26 items passed
   FAIL  sdc          39 of 40 items passed
   OPEN  constrained  30 of 33 items passed
   FAIL  exceptions   3 of 4 items passed
   N/A   rebuilt      0 of 0 items passed
   OPEN  levels       0 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       0 of 0 items passed
   OPEN  record       0 of 1 items passed

The run ended FAIL because eleven pending rows, written before the top was
routed, had nothing left to excuse: placement, macros, grid, routing,
antenna, lvs, corners, clocks, electrical, sdc and exceptions now pass. The
pending list has been restated from this report. What is still open:

* The final netlist gives 247 input buffers the names of their nets
  (``input_pair0_err_data_0`` and on), which the netlist reader of seven
  checks refuses (``final.v:106525: Cannot add cell``), and the same nets lack
  parasitics. gatesim, equiv, rtl, structure, crossings, power and ir could
  therefore not run. The buffers need names of their own in the flow.
* Three V0.M1.AUX.3 markers in the spine, which stock blocks do not have.
* Hold in ``shift`` at FF misses by 0.04 ps on ``scan_tile_in[1]`` to
  ``u_tile0/scan_in[1]``, one endpoint of 17,232. Func, bypass and capture
  meet setup (+36.6 ps at SS) and hold (+1.7 ps at FF).
* ``constrained`` finds no bound on the clk to reg_clk paths into the scan
  input of ``u_regs.rdata_q[30]``.
* ``levels`` read the tile's older failing report; the configuration now names
  the passing one.

Bench, coverage (98.8% lines, 96.7% branches) and mutants (28 of 30, 20 of 20
control) pass at the top. Placed cells 32,523, utilization 75.0% with the
tiles, 515 mm of signal wire.
