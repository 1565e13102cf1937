Top hold buffers on the seed registers
======================================

Release 1.0's top held 482 hold buffers before the seed registers of the
pair slices (``u_pair*.seed_a_q``, behind the seed clock gate of each pair),
about half of them at their scan inputs and half at their data inputs,
which take ``reg_clk`` data from the seed table and ``clk`` data from the
scanner (top-route-18). This record checks the cause that was supposed,
gated branches clocked later than the mean, and gives what removed them.

The clock arrival at the 432 seed registers, against the mean of all
rising ``clk`` registers, timed on the final databases with wires
estimated from the placement:

=================  =======================  =======================
                   release 1.0              release 1.1
                   (top-route-18)           (top-route-19)
=================  =======================  =======================
SS, mean           612.4 ps                 577.2 ps
SS, seed registers 583.0 (568.7 to 593.6)   581.1 (572.8 to 590.6)
FF, mean           342.3 ps                 312.0 ps
FF, seed registers 316.5 (307.3 to 326.3)   315.2 (306.9 to 321.8)
=================  =======================  =======================

The gated branches were not late: in release 1.0 they stood about 28 ps
before the mean. Their hold buffers came from the spread of the register
tree (the builder's latencies ran from 388 to 688 ps at SS), which put
launching registers earlier still, and from the scan chains, stitched
by location across leaves. Neither needed a change of its own: the tree of
release 1.1 is built for the registers alone and spreads 19.8 ps
(``runs/recovery-2.rst``), and the always-on chains are ordered along the
tree (``flow/common/scan_reorder.tcl``, ``runs/recovery-1.rst``). 36 hold
buffers remain before seed registers (29 of them before ``u_pair7``'s).
