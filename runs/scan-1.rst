Scan structure, allowed structure and the scan-data exception
=============================================================

The first whole run of the top left four rows open in ``structure``,
``crossings`` and ``constrained``. Each is now mended in the design and its
constraints rather than by an entry that waives it.

Synchronizers outside the chains
--------------------------------

In ``capture`` the scan enables are free, so the scan mux of a synchronizer
stage that sat in a chain put a chain flop between the two stages::

   fail synchroniser/rst_n: in mode capture, rst_n to u_rst_sync.first_stage:
   logic between stage 1 (u_rst_sync.first_stage) and u_rst_sync.data_out
   takes u_pair3.error_q[3]

Keeping only the first stages out of the chains moved the finding to the
second stage, as above. Both stages of ``u_rst_sync``, ``u_reg_rst_sync``
and ``u_rail_good_sync`` now stay plain flops (``scan_exclude`` in
``flow/top/settings.tcl``), so the chains lose six flops.

Chain heads on their own clock
------------------------------

The stitch gives each clock its own chains in name order, so chain 3 of the
always-on domain holds the register file's flops on ``reg_clk``. Its ports
were timed on ``clk``, which left a ``clk`` to ``reg_clk`` path without a
bound. ``scan_aon_in[3]`` and ``scan_aon_out[3]`` are now timed on
``reg_clk``, and the floorplan check fails a chain whose flops are on
another clock than its ports (``scan_chain_clocks``).

Scan data outside shift
-----------------------

The scan data ports were false paths in ``func``, ``bypass`` and
``capture``. A false path makes a port asynchronous to sign-off, so the 16
``scan_tile_in`` bits reaching the tiles' ``scan_in`` pins were reported as
crossings without a scheme. They are now a multicycle path of four cycles
(hold three), which is what the 10 ns shift period allows on both clocks.
The exception lies inside one clock, so the scan simulation gives one
launch-off-shift capture cycle and asserts at the SE pin of the first and
last flop of every chain that the enable is high at the launch edge and low
at the capture edge. The chain ends are traced from the netlist
(``tests/scan_chain_ends.py``). On the final netlists of tile-route-4 and
top-route-10::

   scan_shift_tile_tb: launch off shift: 8 of 8 chain ends captured once, scan enable failures 0
   scan_shift_tb: launch off shift: 40 of 40 chain ends captured once, scan enable failures 0

With the enable held high through the capture edge (``make
scan-los-bad``) the tile run fails on all eight chain ends::

   ERROR: tests/scan_shift_tb.sv:154: chain 0 first flop
   u_equalizer.product_valid$_SDFF_PP0_: scan enable 1 at the capture edge
   launch off shift: 8 of 8 chain ends captured once, scan enable failures 8

Allowed structure
-----------------

``signoff/nbic_top.toml`` lists the four constant response bits
(``s_axil_bresp``, ``s_axil_rresp``, always OKAY) and the 16 unread inputs:
bits [1:0] of both addresses, and ``s_axil_wdata[30:19]``, which no register
field takes. Each entry cites ``doc/interface.rst``.

Result
------

Partial runs of ``structure``, ``crossings`` and ``constrained`` on the
routed tops of this change (top-route-7 for ``constrained``, top-route-10
for the other two) pass, and their pending rows are removed::

   FAIL  structure    7 of 8 items passed
           fail pending/*: nothing fails under the pending row nbic_top:structure: remove the row
   FAIL  crossings    9 of 10 items passed
           fail pending/*: nothing fails under the pending row nbic_top:crossings: remove the row

A whole run of the final top is still open (``signoff/pending``).
