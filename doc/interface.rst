Ports and registers
===================

This is what the canceller shows at its ports and registers. Cycle counts are
in ``clk`` cycles unless a register-clock cycle is named.

Ports of nbic_top
-----------------

Pair streams, for p = 0 to 7, all on ``clk`` and on the south edge. Pins run
pair 0 to pair 7 from west to east, and within a pair in this order, each bus
LSB first.

=======================  ===  =====  ===================================================
port                     dir  bits   description
=======================  ===  =====  ===================================================
pairP_in_data            in   12     sample, LSB 2^-11
pairP_in_valid           in   1      sample valid
pairP_err_data           in   8      slicer input minus decision, LSB 2^-11
pairP_err_valid          in   1      error valid
pairP_out_data           out  14     sample, LSB 2^-13, zero while out_valid is low
pairP_out_valid          out  1      sample valid, 16 cycles after in_valid
=======================  ===  =====  ===================================================

West edge:

=======================  ===  =====  =========  ==========================================
port                     dir  bits   clock      description
=======================  ===  =====  =========  ==========================================
clk                      in   1                 symbol clock, 800 MHz
reg_clk                  in   1                 register clock, 400 MHz, synchronous 2:1
rst_n                    in   1      async      symbol domain reset, active low
reg_rst_n                in   1      async      register domain reset, active low
s_axil_awaddr            in   12     reg_clk    write address
s_axil_awvalid           in   1      reg_clk
s_axil_awready           out  1      reg_clk
s_axil_wdata             in   32     reg_clk
s_axil_wstrb             in   4      reg_clk    byte enables
s_axil_wvalid            in   1      reg_clk
s_axil_wready            out  1      reg_clk
s_axil_bresp             out  2      reg_clk    always OKAY
s_axil_bvalid            out  1      reg_clk
s_axil_bready            in   1      reg_clk
s_axil_araddr            in   12     reg_clk    read address
s_axil_arvalid           in   1      reg_clk
s_axil_arready           out  1      reg_clk
s_axil_rdata             out  32     reg_clk
s_axil_rresp             out  2      reg_clk    always OKAY
s_axil_rvalid            out  1      reg_clk
s_axil_rready            in   1      reg_clk
tile_rail_en             out  1      clk        switched rail request to the board
tile_rail_good           in   1      async      switched rail good from the board
irq                      out  1      reg_clk    interrupt, active high, level
test_mode                in   1      static     scan test, overrides the sequencer
scan_en_aon              in   1      clk        always-on scan enable
scan_en_tile             in   1      clk        tile scan enable
scan_aon_in[2:0]         in   3      clk        always-on chains 0 to 2
scan_aon_in[3]           in   1      reg_clk    always-on chain 3
scan_aon_out[2:0]        out  3      clk
scan_aon_out[3]          out  1      reg_clk
scan_tile_in             in   16     clk        tile chains, two tiles each
scan_tile_out            out  16     clk
=======================  ===  =====  =========  ==========================================

Ports of nbic_tile
------------------

Every tile port is on ``clk`` and registered at the tile boundary. N is
``NOTCHES``.

=======================  ===  =======  =============================================
port                     dir  bits     description
=======================  ===  =======  =============================================
clk                      in   1
rst_n                    in   1        synchronous reset from the sequencer
in_data, in_valid        in   12, 1    sample
err_data, err_valid      in   8, 1     slicer error
out_data, out_valid      out  14, 1    sample, 14 cycles after the input
cfg_k                    in   2        notch width, k = cfg_k + 2
cfg_mu                   in   4        notch step shift
cfg_fir_mu               in   4        FIR step shift, applied as cfg_fir_mu + 4
cfg_delay                in   5        external loop delay D
cfg_track                in   1        notch tracking enable
cfg_adapt                in   1        FIR adaptation enable
seed_a                   in   18 N     seed of section i in bits 18 i + 17 to 18 i
seed_valid               in   N        seed valid of section i in bit i
seed_load                in   1        one-cycle strobe
coef_a                   out  18 N     coefficient a of section i, as seed_a
coef_active              out  N        section i active
test_mode                in   1
scan_en                  in   1
scan_in, scan_out        in,  4        scan chains
                         out
=======================  ===  =======  =============================================

At the tile's ports, a sample on ``in_data`` in cycle c leaves on
``out_data`` in cycle c + 14, and an error on ``err_data`` in cycle c changes
``coef_a`` in cycle c + 4. A ``seed_load`` in cycle c changes ``coef_a`` and
``coef_active`` in cycle c + 2. A low ``rst_n`` acts one edge after it is
sampled, and a sample presented in the first cycle with ``rst_n`` high is
dropped. ``test_mode`` is not used inside the tile yet.

Each ``cfg_*`` field acts in the cycles in which the tile's port register
holds it: ``cfg_k`` for the t and b registered at the end of the cycle,
``cfg_delay`` for the error that the error register captures at the end of
the cycle, and ``cfg_mu``, ``cfg_fir_mu``, ``cfg_track`` and ``cfg_adapt``
for the coefficient and weight updates written at the end of the cycle.

Registers
---------

Addresses are byte addresses and bits [1:0] are ignored. Reads of unmapped
addresses return zero and writes to them are ignored, both with an OKAY
response. Bits not listed read
as zero. Write strobes are honoured byte by byte.

Global registers:

=======  ==========  ======  ==========================================================
address  name        access  fields (default)
=======  ==========  ======  ==========================================================
0x000    ID          RO      [31:8] 0x4E4249, [7:0] NOTCHES
0x004    CTRL        RW      [0] POWER_REQ (0), [1] IRQ_EN (1), [2] SEED_SRC (0)
0x008    STATUS      RO      [2:0] STATE (OFF 0, RAMP 1, RESET 2, WARM 3, ON 4,
                             DRAIN 5), [3] RAIL_GOOD (synchronized), [4] TILES_ON,
                             [5] FAULT_HELD
0x00C    FAULT       W1C     [0] RAIL_FAULT (0), [1] RAMP_TIMEOUT (0)
0x010    SEQ_TIMING  RW      [7:0] RESET_CYCLES (16), [15:8] FILL_CYCLES (24),
                             [23:16] RAMP_TIMEOUT (255), in units of 4,096 ``clk``
                             cycles, 0 for none
0x014    FFT_CTRL    RW      [0] RUN (1), [3:1] FRAMES_LOG2 (4), [7:4] THRESHOLD (1)
0x018    SEED_CMD    WO      [7:0] load the seeds of pair p into its tile, reads zero
=======  ==========  ======  ==========================================================

Per pair p at 0x100 + 0x40 p, for i = 0 to N - 1:

==============  ==========  ======  ======================================================
offset          name        access  fields (default)
==============  ==========  ======  ======================================================
0x00            PAIR_CFG    RW      [1:0] K_SEL (2), [7:4] NOTCH_MU (8), [11:8] FIR_MU (6),
                                    [16:12] DELAY (0), [17] TRACK_EN (1), [18] ADAPT_EN (1)
0x04 + 4 i      SEED_i      RO      [17:0] seed a from the scanner, [31] valid, zero until
                                    scanned, kept through ``rst_n`` alone, zero after ``reg_rst_n``
0x14 + 4 i      SW_SEED_i   RW      [17:0] software seed a (0), [31] valid (0)
0x24 + 4 i      COEF_i      RO      [17:0] tile coefficient a, [31] section active
==============  ==========  ======  ======================================================

A write is in its register in the cycle in which its write response is
first valid. A write to PAIR_CFG reaches the tile's port register two
``clk`` cycles later. A read returns the value that the register holds in the
``clk`` cycle before the edge at which ``s_axil_rvalid`` rises. SEED_CMD takes the
seeds as they stand in the cycle after its write is in the register, and
``coef_a`` changes three cycles later.

SEED_CMD loads, for every pair whose bit is set, the scanner's seeds when
CTRL.SEED_SRC is 0 and the software seeds when it is 1. The same source is used
by the sequencer's start-up load. COEF_i reads zero while the tiles are
clamped.

FAULT.RAIL_FAULT is set by a loss of rail-good after the ramp and
FAULT.RAMP_TIMEOUT by a ramp timeout (plan, section *Power sequencer*).
STATUS.FAULT_HELD is 1 while the sequencer holds a fault of either kind in
OFF. irq is (RAIL_FAULT or RAMP_TIMEOUT) and IRQ_EN, registered on
``reg_clk``, so it follows a fault bit or a write of IRQ_EN by one
``reg_clk`` cycle.

Ordering where requests meet
----------------------------

=============================================  ==============================================
requests                                       outcome
=============================================  ==============================================
AXI read and write of one address accepted     the read returns the value before the write
in the same cycle
AXI write and read channels both valid         each is accepted on its own channel; one
                                               write and one read may be outstanding
software write of 1 to RAIL_FAULT and a new    the fault stays set
fault in the same cycle
software write of 1 to RAMP_TIMEOUT and a new  the bit stays set
timeout event in the same ``reg_clk`` cycle
synchronized rail-good high in the cycle in    RESET follows and no fault is set
which the ramp timeout expires
write of RAMP_TIMEOUT during RAMP              acts from the next end of a 4,096-cycle
                                               unit. A value at or below the units done
                                               ends RAMP there, and 0 stops the timeout
synchronized ``rst_n`` low in the cycle that   no FAULT bit is set
detects a fault
synchronized ``rst_n`` low in the first cycle  the FAULT bit is set only if a ``reg_clk``
of a fault event                               edge ends that cycle
synchronized ``rst_n`` low from the second     the FAULT bit is set
cycle of a fault event
power request cleared and set again while a    OFF is left only once the synchronized
rail is still up after a timeout or a fault    rail-good is low
scanner writing a pair's seed table and        the load takes the table's previous contents
SEED_CMD or start-up load of that pair
seed load and a tracking update of one         the seed wins, the update is dropped
section in the same cycle
power request changed during a power-up        acted on once ON is reached
or a power-down                                (or OFF, after DRAIN)
power request set again after a rail fault     ignored until the request has been seen clear
or a ramp timeout
=============================================  ==============================================
