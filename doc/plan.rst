Narrowband interference canceller: plan and specification
==========================================================

The canceller sits between the echo and NEXT canceller and the equalizer of a
dual-port 10GBASE-T receiver. Radio ingress lands on each wire pair as a few
strong tones. We cancel it per pair with a cascade of tracking notches followed
by a short adaptive FIR that removes the intersymbol interference the notches
add. Eight identical tiles, one per pair, sit on a switched rail. An always-on
top keeps a latency-matched bypass per pair, a 32-point FFT that scans the pairs
for tones and seeds the notches, the power sequencer and an AXI4-Lite register
file.

The kit is ASAP7. Every level is timed at SS 0.63 V 100 C with 5% OCV, hold also
at FF 0.77 V 0 C. All storage is in flops.

Levels
------

=============  ==========  =====================  ===========================
level          module      instances              planned cells
=============  ==========  =====================  ===========================
tile           nbic_tile   u_tile0 to u_tile7     25,000 at ``NOTCHES`` = 3
top            nbic_top                           20,000 of its own
=============  ==========  =====================  ===========================

``NOTCHES`` is set in ``nbic_pkg`` and the tile is instantiated without a
parameter override. Pair p is served by ``u_tile<p>``.

Cell count
~~~~~~~~~~

Synthesis gives 23,293 tile cells and 21,762 of the top's own. Placement,
the clock tree and repair then add cells of their own. The table counts the
final databases by the step that placed each cell (``make cell-growth``),
taps apart: release 1.0 (tile-route-5 and top-route-18 in
``runs/runs.csv``), release 1.1 (tile-route-6 and top-route-19), release
1.2, whose top was the ECO top-eco-2, and release 1.3 (tile-route-6 and
top-route-20). The ECO's cells count as synthesis, since they were taken
from it, and its repair buffers with the flow's.

==================  ===========  ===========  ===========  ===========  ===========  ===========
kind                tile 1.0     tile 1.1     top 1.0      top 1.1      top 1.2      top 1.3
==================  ===========  ===========  ===========  ===========  ===========  ===========
from synthesis      23,143       23,258       21,668       21,668       21,906       21,750
port buffers        178          178          267          268          268          280
clock tree          409          280          438          343          343          325
hold buffers        882          127          2,845        260          278          760
repeaters           2            319          1,295        3,904        3,899        3,081
timing repair       1,085        177          6,223        2,138        2,142        0
placed cells        25,699       24,339       32,736       28,581       28,836       26,196
taps                1,088        1,088        1,531        1,531        1,531        1,531
==================  ===========  ===========  ===========  ===========  ===========  ===========

In release 1.0 most hold buffers guarded short paths that the clock tree's
skew left: in the tile the scan paths between registers of different
leaves, above all those of the gradient delay line, whose 64 rows each have
a clock gate, and at the top the tile inputs and the registers that a tree
spread over 300 ps put early or late. Release 1.1 orders the scan chains
along the tree's leaves once it is built (``runs/recovery-1.rst``), pads
only the endpoints that miss the hold margin, and builds the top's tree
for its registers alone, with the tile clock pins on a trunk of their own
that brings each tile's registers to the registers' mean arrival
(``runs/recovery-2.rst``, ``runs/recovery-4.rst``). Timing-driven global
placement no longer buffers the netlist on its rough placement, which had
placed the 1,085 and 6,223 timing-repair cells of release 1.0; the repairs
after placement add what the placed design needs
(``runs/recovery-3.rst``). ``runs/eco-1.rst`` gives the hold margins,
which are unchanged.

The whole design holds 8 x 24,339 tile cells and 26,196 of the top's own,
220,908 in all (release 1.1: 223,293; release 1.0: 238,328), against the
220,000 that the architecture plans. Repair cells outside the spine's cell
group are kept out of the spine by legalizing, so they stand in the edge
channels (``runs/recovery-3.rst``).

Timing modes are ``func``, ``bypass`` (top only, tiles off and clamped),
``shift`` (scan shift at 100 MHz) and ``capture`` (at-speed capture, launch off
shift). Shift and capture hold ``test_mode`` at 1. The scan enables are held
at 1 in shift and left free in capture inside the tile, so that the switch of
the enable is timed at speed, while the top's scan-enable pins are held at 0
in capture ahead of their pipeline registers.

Clocks and resets
-----------------

=========  =======  ==========================================================
clock      period   notes
=========  =======  ==========================================================
clk        1.25 ns  symbol clock, 800 MHz, from the 800 MBd line rate
reg_clk    2.5 ns   register clock, synchronous 2:1, its rising edges coincide
                    with every other rising edge of ``clk``
=========  =======  ==========================================================

In ``shift`` both clocks run at 10 ns from the tester. Uncertainty is 40 ps for
setup and 8 ps for hold in every mode. Paths between ``clk`` and ``reg_clk`` are
ordinary synchronous paths timed on the 1.25 ns edge pair. There is no
multicycle path, so at-speed capture tests every path in one period
(At-speed Testing of SOC ICs, section 3.1).

``rst_n`` (symbol domain) and ``reg_rst_n`` (register domain) are asynchronous,
active-low pins. Each passes a two-flop synchronizer clocked in its own domain.
Every other flop has a synchronous reset, because ASAP7 scan flops have no
asynchronous reset. ``tile_rail_good`` is asynchronous and passes a two-flop
synchronizer on ``clk`` that has no reset, so that a reset never fakes a low
rail-good. The tile reset is synchronous to ``clk`` and comes from the
sequencer.

Each reset pin must stay low for at least two cycles of its own clock, with
both clocks running.

A reset of one domain alone does the following.

* ``rst_n`` alone clears the sample path, the bypass lines, the sequencer and
  the FFT, whose scan starts again at pair 0. The sequencer restarts in OFF
  with the tiles clamped, in bypass and in reset, and with ``tile_rail_en``
  low. Register contents survive, and so does the seed table: every
  ``SEED_i`` keeps the seeds of the pair's last scan, which the start-up load
  after the reset takes.
* ``reg_rst_n`` alone returns the registers to their defaults and clears the
  seed table, so every ``SEED_i`` reads 0 until its pair is scanned again.
  The table lies in the symbol domain and takes the synchronized
  ``reg_rst_n`` as an ordinary synchronous path. The symbol domain keeps
  running on the defaults it retimes. The power request returns to 0 and the
  sequencer treats that like a write of 0.
* ``rst_n`` alone in the middle of RAMP returns the sequencer to OFF and
  clears its ramp count, and no fault is set. Its registered outputs, and
  so ``tile_rail_en``, take their reset values at the first ``clk`` edge
  at which the synchronized ``rst_n`` is low. ``rst_n`` also ends a held
  fault of either kind, while the FAULT bits, in the register domain, keep
  their values. POWER_REQ and RAMP_TIMEOUT keep
  their values, so a new RAMP with a fresh count begins in the first cycle
  after the reset in which the synchronized rail-good is low.
* ``reg_rst_n`` alone in the middle of RAMP returns RAMP_TIMEOUT to 255 and
  POWER_REQ to 0. RAMP goes on with its count kept, now against 255. A rail
  that comes good leads through the power-up to ON and then straight to
  DRAIN. A timeout sets FAULT.RAMP_TIMEOUT once the register domain is out of
  reset, and the held fault ends in the next cycle because the request is
  clear.
* A fault event meets a reset as follows, counting the event's first
  ``clk`` cycle as E. A synchronized ``rst_n`` low in the cycle in which the
  fault is detected (E - 1) clears the sequencer before the event starts, so
  no FAULT bit is set. Low in cycle E, it cuts the event to that one cycle,
  and the FAULT bit is set only if a ``reg_clk`` rising edge ends cycle E
  (one phase of the two). Low from E + 1 on, it leaves the event whole. An
  event that ``reg_clk`` samples while the synchronized ``reg_rst_n`` is low
  is lost.
* While either synchronized reset is asserted, ``s_axil_awready``,
  ``s_axil_wready`` and ``s_axil_arready`` are low. They are low from the third
  ``reg_clk`` edge after a reset pin falls until two ``reg_clk`` cycles after
  it rises. A transfer accepted before ``rst_n`` alone falls still gets its
  response, and ``reg_rst_n`` drops any transfer in progress. Because the
  reset pins are asynchronous, a write accepted in the synchronizer's window
  can lose a command strobe, so software keeps the register port idle around a
  reset. A sample with valid high is dropped while ``rst_n`` is asserted, and
  every ``out_valid`` stays low.

Number formats
--------------

All data words are two's complement integers. The weight of the LSB is given
relative to full scale 1.0.

=================  ======  ==========  =======================================
signal             bits    LSB         notes
=================  ======  ==========  =======================================
in_data            12      2^-11       sample from the echo and NEXT canceller
out_data           14      2^-13       two fraction bits beyond the input
err_data           8       2^-11       slicer input minus decision, saturated
section word x, y  16      2^-13       notch input and output, saturated
notch state s      20      2^-13       saturated
notch term t       22      2^-13
coefficient a      18      2^-16       held in [-131071, 131071]
loop coefficient   14      2^-12       b = (a - (a >>> k)) >>> 4
gradient g         10      2^-5        g = sat10(s[n-1] >>> 8)
FIR input u        16      2^-13       output of the last section
FIR regressor gu   10      2^-7        gu = sat10(u >>> 6)
FIR weight w       16      2^-14
=================  ======  ==========  =======================================

``>>>`` is an arithmetic shift (floor). ``satN`` clamps to the N-bit signed
range. ``round(p, m)`` is ``(p + 2^(m-1)) >>> m`` for m > 0 and p for m = 0.

The output scale is the same in the tile and in the bypass: an input of 100
leaves as 400. The error's LSB is four output LSBs, so a PAM16 half spacing of
64 input LSBs is 64 error LSBs and 256 output LSBs.

Tile datapath
-------------

Notch section
~~~~~~~~~~~~~

Section i (0 to ``NOTCHES``-1) is a second-order constrained notch

    H(z) = (1 + a z^-1 + z^-2) / (1 + rho a z^-1 + rho^2 z^-2),
    rho = 1 - 2^-k,  k = cfg_k + 2  (2 to 5).

Section 0 takes ``x = in_data * 4``, section i > 0 takes the output of section
i - 1. For the n-th valid sample of the section

    r2[n] = s[n-2] - (s[n-2] >>> (k-1)) + (s[n-2] >>> (2k))
    t[n]  = x[n] - r2[n]
    s[n]  = sat20(t[n] - ((b * s[n-1]) >>> 12))
    y[n]  = sat16(s[n] + ((a * s[n-1]) >>> 16) + s[n-2])

where b and a are the values the coefficient registers hold in the cycle in
which s[n] is computed. A section takes three cycles (t, s, y). s[n] closes in
one cycle, so we precompute t one cycle ahead and fold it into the multiplier
of the loop. The loop state s[n-1], s[n-2] advances only on valid samples, so a
bubble neither advances nor disturbs the recursion.

A section is active once a seed with its valid bit has been loaded. An inactive
section passes x unchanged (y = x) at the same latency, holds its state at zero
and does not track. A sample is filtered if the section is active in the cycle
in which its s is computed. Reset makes every section inactive with a = 0.

Frequency tracking
~~~~~~~~~~~~~~~~~~

The slicer error e is the slicer input minus the decision. For the error of
sample n, section i updates

    a = clamp(a - round(e[n] * g_i[n], cfg_mu + v)),   g_i[n] = sat10(s_i[n-1] >>> 8)

where v is 3 if \|a\| >= 130048, 2 if \|a\| >= 126976, 1 if \|a\| >= 114688 and 0
otherwise, taken from the a held when the update is accumulated. The loop gain
of the update rises as 1/sin^2 of the notch frequency toward the band edges,
and with the update delay a strong tone within about a bin of an edge would
otherwise make a oscillate. v is 1 outside bins 2.57 to 13.43, 2 outside 1.28
to 14.72 and 3 outside 0.64 to 15.36.

The loop coefficient follows one cycle later, ``b = (a - (a >>> k)) >>> 4``.
The update happens only if the section is active, ``cfg_track`` is set, the
error is valid and sample n was valid. The clamp keeps a in [-131071, 131071],
inside (-2, 2).

The loops need an error from which the notch tail has been removed, which is
the error of the equalizer after the canceller (see `ISI equalizer`_). The
slicer error of the canceller's own output still holds the tail, about 1,000
output LSBs rms at three notches against a PAM16 half spacing of 256, so about
three decisions in four are wrong. That error hardly correlates with a
residual tone, and its tail term pulls a notch near a band edge toward the
middle of the band. Even from exact seeds, a tone of 0.15 of full scale is
then often left less than 20 dB down after 20,000 cycles. The reacquisition
bar of the requirements therefore holds for an error formed after the tail
has been cancelled, as by a decision-feedback equalizer trained on the sent
symbols. For verification that equalizer cancels 79 post-cursor taps of the
sent symbols with an LMS step of 0.002, normalized to the data power.

The bar is met when each tone in ``pairP_out_data`` is at least 20 dB below
its level at the input from 20,000 cycles after the clamps open. A tone that
no notch holds may be removed by the FIR.

ISI equalizer
~~~~~~~~~~~~~

An 8-tap FIR with a fixed unit cursor at tap 0 follows the last section, since
the notch tail is post-cursor:

    z[n]   = u[n] * 2^14 + sum(w_j * U_j, j = 1 to 7)
    out[n] = sat14((z[n] + 2^13) >>> 14)
    w_j    = sat16(w_j - round(e[n] * gu[n-j], cfg_fir_mu + 4))

The FIR shortens the notch tail but cannot remove it, since the tail decays
with a time constant of 2^k samples and the FIR has seven adaptive taps. With
three notches at k = 4 the tail carries about 19% of the signal power, which
the equalizer after the canceller must cancel. Its error is what the loops
see.

U_j is the FIR tap line, u of the j-th previous valid sample. The tap line
advances only on valid samples. The w used for sample n are the values held
when its products are formed. In the update, gu[n-j] is the word of the
gradient row written j cycles before the row of gu[n], which is zero if that
cycle carried no valid sample. After a bubble it therefore differs from the
tap line for a few samples, which only slows adaptation slightly. The update happens only if ``cfg_adapt`` is set,
the error is valid and sample n was valid. Reset clears every w_j.

Gradient alignment
~~~~~~~~~~~~~~~~~~

The pipeline never stalls, so every latency is a fixed number of cycles and
the error of a sample returns a fixed number of cycles after the sample. The
gradient delay line writes one row per cycle, holding for each section g_i
with the valid bit of the sample that enters the section's s register in that
cycle, and the FIR word gu of the sample that leaves the last section
(zero when that sample is not valid).

The external loop delay D (``cfg_delay``, 0 to 31) is the number of cycles
from the cycle in which a sample leaves on ``pairP_out_data`` to the cycle in
which its error is presented on ``pairP_err_data``. With the error captured in
the tile's error register at edge E, the rows read are

=======================  ==========================================
word                     row written at edge
=======================  ==========================================
g_i of section i         E - (8 + 3 (NOTCHES - 1 - i) + D)
gu[n], valid of sample   E - (7 + D)
gu[n-j], j = 1 to 7      E - (7 + D + j)
=======================  ==========================================

At ``NOTCHES`` = 3 the deepest read is 45 rows, so the line holds 64 rows.

Latency
~~~~~~~

Counted in cycles from the top's ports, with ``NOTCHES`` = 3:

============================================  ======  ========================================  ======
sample path                                   cycles  error path                                cycles
============================================  ======  ========================================  ======
top input register                            1       top error register                        1
tile input register                           1       tile error register                       1
notch sections, 3 each                        9       error times gradient                      2
FIR products, sum, rounding                   3       step scale and accumulate (a, w)          1
tile output register                          1       loop coefficient register (b)             1
clamp, output select, top output register     1
total, limit 18                               16      total, limit 8                            6
============================================  ======  ========================================  ======

A sample presented on ``pairP_in_data`` in cycle c leaves on
``pairP_out_data`` in cycle c + 16. An error captured by the tile's error
register at edge E changes ``coef_a`` at edge E + 3 and b at edge E + 4. At the
tile's own ports the sample latency is 3 ``NOTCHES`` + 5 = 14 cycles and an
error on ``err_data`` in cycle c changes ``coef_a`` after the edge that ends
cycle c + 3.

``out_data`` is zero in every cycle in which ``out_valid`` is low, at the tile
and at the top.

The table holds at ``NOTCHES`` = 2 and 3. Four sections of three cycles would
take the sample path to 19 cycles, so ``NOTCHES`` = 4 would need two-cycle
sections, which are not built.

Seeds
~~~~~

A seed is an 18-bit a with a valid bit, for each section. On ``seed_load``
every section takes its seed: a valid seed loads a and makes the section
active, an invalid one makes it inactive with a = 0. A seed is loaded as
given, so software seeds must lie in [-131071, 131071]. A seed load in the same cycle as a
tracking update wins. Seeds load at tile start-up and on a register command,
never on their own while a notch is tracking.

Top
---

Pair slice
~~~~~~~~~~

``pair_bypass`` holds the pair's port registers, a bypass delay line of the
tile's own latency (14 stages at ``NOTCHES`` = 3), the clamps on every tile
output, the output select and the pair's configuration retimed from
``reg_clk`` to ``clk``. The bypass output is ``in_data * 4``, the same scale
as the tile's. The top error register drives the tile's error port directly,
and the tile's output passes only the clamp and the select before the top
output register. With the notches inactive and the FIR weights zero the tile
and the bypass give identical outputs, so a switch in either direction neither
repeats nor drops a sample.

Ingress scanner
~~~~~~~~~~~~~~~

``ingress_fft`` takes the valid samples of one pair from the top input
registers, runs a radix-2^2 single-path delay feedback FFT of 32 points at one
sample per cycle, and accumulates the power of bins 0 to 16 over
2^``FRAMES_LOG2`` frames of 32 valid samples. The FFT advances only on valid
samples of the selected pair. After the last frame it picks the peaks, writes
the pair's seeds into the seed table and moves to the next pair, 0 to 7 in
turn. It keeps scanning while the tiles are off, so seeds are ready when they
come back.

A pair that carries no samples, such as the four pairs of a port without a
link, must not hold up the others. The scanner counts the cycles in which
``run`` is high, no peak pick runs and the selected pair has no valid sample.
The count restarts at every sample taken, every move and every cycle with
``run`` low. In the 1,024th such cycle in a row the scanner passes the pair
over: it moves to the next pair at the end of that cycle, discards the frames
of the pair accumulated so far and writes nothing into the table. A passed-over
pair keeps the seeds of its last completed scan in ``SEED_i``. A silent pair
therefore costs 1,024 cycles of each sweep, and a pair whose valid samples
are always more than 1,024 cycles apart is never scanned.

The input is real, so bins 17 to 31 mirror bins 1 to 15. With ``P(k)`` the
accumulated power of bin k and the mirror neighbours ``P(-1) = P(1)`` and
``P(17) = P(15)``, the peak pick is:

* A candidate is a bin k in 0 to 16 with ``P(k) > P(k-1)`` and
  ``P(k) >= P(k+1)``. Two neighbouring bins can therefore never both be
  candidates, mirrors included.
* The ``NOTCHES`` largest candidates are taken, largest first, ties to the
  lower bin.
* A taken bin gives a valid seed only if ``32 P(k) >= 2^THRESHOLD S``, where S
  is the power of all 32 bins, ``P(0) + 2 (P(1) + ... + P(15)) + P(16)``. The
  bin must hold at least 2^THRESHOLD times the average bin power. Notches left
  over get an invalid seed, and every invalid seed has a = 0.
* The seed lies on a quarter-bin grid q = 4k + d. With ``P(s)`` the larger
  neighbour (toward the lower bin on a tie) and ``F = S / 32`` the average
  bin power, d is 2 toward s if ``4 (P(s) - F) >= P(k) - F``, 1 toward s if
  ``32 (P(s) - F) >= P(k) - F``, else 0. Scaled by 32 these are the exact
  integer tests ``128 P(s) >= 32 P(k) + 3 S`` and
  ``1024 P(s) >= 32 P(k) + 31 S``. q is then clamped to 1 to 63, so bin 0
  seeds at 0.25 and bin 16 at 15.5 or 15.75, inside the tracker's range.
* The seed is a = round(-2 cos(2 pi q / 128) 2^16), from a constant table.

A tone of amplitude A puts 8 A^2 / sigma^2 times a data bin's power into its
bin, with sigma the data's RMS level. Full-scale PAM16 has sigma = 590 input
LSBs, so the default THRESHOLD of 1 seeds a lone on-bin tone from about 0.11
of full scale (A = 223 LSBs) upward, and one midway between bins from about
0.16. The tones' own power counts in S, so with several tones THRESHOLD 0 is
needed. Weaker tones beside full-scale data are left to software seeds.

F is taken off both sides of the interpolation because the data adds about
the same power to every bin. Without it, a tone below three times a data
bin's power usually passes the first test and seeds half a bin toward
whichever neighbour the data happens to favour. F also holds the tones' own
share of S, so a strong tone slightly more often gets d = 0, which the
tracker soon corrects.

The exact FFT arithmetic (widths, rounding, twiddles) is given in
`FFT arithmetic`_ below.

FFT arithmetic
^^^^^^^^^^^^^^

The FFT works on integers from the 12-bit input on. Every butterfly is exact
and grows one bit, and each of the two twiddle stages rounds and halves the
scale, so no stage can overflow and nothing saturates. A model written from
the rules below agrees with the RTL bit for bit.

In each cycle the scanner takes the sample of the pair shown on ``pair`` if
``run`` and that pair's valid bit are high. Taken samples are counted from
reset, and every 32 of them form a frame, whichever pair they came from. After
reset, after a move to the next pair and after any cycle with ``run`` low, the
scanner accumulates 2^``FRAMES_LOG2`` consecutive frames, beginning with the
next frame that starts, and reads ``FRAMES_LOG2`` at the start of that first
frame. A cycle with ``run`` low takes no sample and discards the frames
accumulated so far and any peak pick in progress. A pass over is a move and
discards the pair's frames in the same way.

After a move that ends a scan, the next scan begins with one of the first
five frames that start after the last frame of that scan, because the last
frame's bins must leave the FFT and the peak pick must end first while frames
keep starting. After a pass over it begins with the next frame that starts.
THRESHOLD is read during the peak pick.

Each stage sees a frame as 32 positions i = 0 to 31, in the order in which it
receives them, and the first stage receives sample n at position n. The
butterfly of delay D works on the positions i whose bit of weight D is clear:

    u = z[i],  v = z[i + D]
    z'[i] = u + v,  z'[i + D] = u - v

In stages 2 and 4, v is first multiplied by -j, (re, im) becoming (im, -re),
when the bit of weight 2D of i is set. Stage 1 carries no imaginary part.

After stages 2 and 4, position i is multiplied by the twiddle W^e = c - j s,
with i_b standing for bit b of i:

    after stage 2:  e = (i mod 8) (i_4 + 2 i_3)
    after stage 4:  e = 4 i_0 (i_2 + 2 i_1)
    c = round(1024 cos(2 pi e / 32)),  s = round(1024 sin(2 pi e / 32))
    re' = (re c + im s + 1024) >>> 11
    im' = (im c - re s + 1024) >>> 11

The scaled cosines have no value on a tie, so any rounding to nearest gives
the same table. Note that the rounding also applies at e = 0, where it halves
the word.

=======  ================  =====  ============
stage    operation         delay  output bits
=======  ================  =====  ============
1        butterfly         16     13, real
2        butterfly, -j     8      14
twiddle  W32, rounding            14
3        butterfly         4      15
4        butterfly, -j     2      16
twiddle  W8, rounding             15
5        butterfly         1      16
=======  ================  =====  ============

Position t of stage 5 holds bin k, the bit reversal of t over 5 bits, scaled
by 1/4 against the plain DFT sum. Only the positions that hold bins 0 to 16
(t even, and t = 1 for bin 16) are used. Their magnitude stays below 16,387.

The power of a bin in one frame is

    P = (re^2 + im^2) >>> 8

which is below 2^21. The first frame of a pair loads the accumulator and each
later frame adds to it. The 17 accumulators have 28 bits, which hold 2^7
frames of the largest power, so they need no saturation. The peak pick works
on the accumulated values with exact integer comparisons, and the sum of the
32 bins for the threshold is kept in full (33 bits).

Power sequencer
~~~~~~~~~~~~~~~

States are OFF, RAMP, RESET, WARM, ON and DRAIN. The outputs are registered:
``tile_rail_en``, the clamp enable, the tile reset, the bypass select and the
start-up seed load.

==========  ===========  =======  ======  ========  ==========================================
state       rail_en      clamp    tile    output    leaves when
                                  reset
==========  ===========  =======  ======  ========  ==========================================
OFF         0            on       on      bypass    power request set, no fault held, and
                                                    synchronized rail-good low in that cycle
RAMP        1            on       on      bypass    synchronized rail-good high, or the ramp
                                                    timeout (to OFF)
RESET       1            on       on      bypass    RESET_CYCLES cycles have passed
WARM        1            off      off     bypass    FILL_CYCLES cycles have passed
ON          1            off      off     tile      power request clear
DRAIN       1, then 0    on       on      bypass    after the fixed steps below
==========  ===========  =======  ======  ========  ==========================================

* WARM releases the clamps in its first cycle and the tile reset in its
  second, and pulses the seed load of every pair in its fourth. The load
  takes ``CTRL.SEED_SRC`` and the seeds as they stand in WARM's fifth cycle,
  and the sections hold them from its eighth.
* DRAIN selects the bypass in its first cycle, clamps in its second, asserts
  the tile reset in its third and drops ``tile_rail_en`` in its fourth, then
  goes to OFF.
* A synchronized rail-good that is low in RESET, WARM, ON or DRAIN selects the
  bypass and clamps at once, asserts the tile reset, drops ``tile_rail_en``,
  sets the RAIL_FAULT bit and goes to OFF. The fault is held: OFF is not left
  until software has cleared the power request, even if the request is set
  again later.
* A power request that changes during a power-up is acted on once ON is
  reached, and one that changes during DRAIN once OFF is reached.
* OFF is left only in a cycle in which the synchronized rail-good is low. A
  rail that is still up, or that comes good late after a ramp timeout, is
  therefore never taken for a new ramp. The tiles stay off until the board
  has removed the rail.
* RESET lasts at least one cycle and WARM at least four, whatever the timer
  fields hold. The tile reset reaches the tile in WARM's second cycle and the
  sample presented then is dropped. The tile's 14 cycles include its port
  register, so the first sample kept leaves the tile in WARM's 17th cycle.
  FILL_CYCLES below 16 therefore selects the tile before its pipeline has
  filled, and 15 loses one sample.
* STATUS.TILES_ON is 1 exactly in ON.

Ramp timeout
^^^^^^^^^^^^

A rail that never comes good would hold RAMP until ``rst_n``, which also
clears the bypass lines of every pair and restarts the scanner. The sequencer therefore
ends RAMP after ``SEQ_TIMING.RAMP_TIMEOUT`` units of 4,096 ``clk`` cycles
(5.12 us a unit, 1.31 ms at the default of 255). A value of 0 turns the
timeout off, which gives the behaviour of release 1.1.

* RAMP's cycles are counted from 1 in its first cycle, which is the first
  cycle with ``tile_rail_en`` high, since the outputs are registered with the
  state. A 12-bit step count and an 8-bit unit count run only in RAMP and
  restart at every entry. A unit ends in every 4,096th cycle of RAMP, and the
  unit count stops at 255.
* The timeout expires in the cycle that ends unit n when RAMP_TIMEOUT is not
  0 and n >= RAMP_TIMEOUT, with the field's value in that cycle. With the
  field unchanged since RAMP began, that is RAMP cycle 4,096 x RAMP_TIMEOUT.
* If the synchronized rail-good is low in that cycle, the sequencer goes to
  OFF exactly as after a rail fault: ``tile_rail_en`` falls in the next
  cycle, the tiles stay clamped, in reset and in bypass, FAULT.RAMP_TIMEOUT
  is set and the fault is held. If rail-good is high in that cycle, RESET
  follows as usual and no fault is set.
* A held fault of either kind keeps the sequencer in OFF until software has
  cleared the power request. STATUS.FAULT_HELD covers both kinds.
* Each kind reaches ``reg_clk`` as an event of two ``clk`` cycles, so that
  exactly one ``reg_clk`` edge sees it. The event starts in the cycle after
  the one in which the fault is detected. The ``reg_clk`` edge that samples
  it sets the FAULT bit, and ``irq`` follows one ``reg_clk`` cycle later.
* The sequencer reads POWER_REQ, RESET_CYCLES, FILL_CYCLES and RAMP_TIMEOUT
  straight from their register, so a written value acts from the cycle in which the
  write is in the register.
* A write of RAMP_TIMEOUT during RAMP acts from the next end of a unit. A
  value at or below the units already completed ends RAMP at the end of the
  current unit, a larger value lengthens it, and 0 stops the timeout.
* With ``test_mode`` set the outputs are overridden: clamps open,
  ``tile_rail_en`` high, and the tile reset follows the synchronized
  ``rst_n``. Tile scan chains pass the clamps, so this lets them shift from
  the reset state. The output select is left to its scan flop, so capture
  reaches the paths from the tile and from the bypass line alike.

Register file
~~~~~~~~~~~~~

``axil_regs`` is an AXI4-Lite slave on ``reg_clk`` with 32-bit data and a
12-bit address. The registers are listed in ``doc/interface.rst``. The pair
configuration and the command strobes are retimed onto ``clk`` in the pair
slices, so every tile port is on ``clk``.

Floorplan
---------

* Die near 2:1, derived from the tiles, the spine and the channels. The tile
  outline follows from 57% utilization, counted as cells and taps over the
  rows after detailed placement. The first estimate was 80 x 75.06 um (278
  rows) and a die of 370 x 190 um. After the first synthesis the scan netlist
  holds 3,849 um2 of cells, so with 4% for taps and repair the tile is
  84.240 x 83.700 um (310 rows). With the spine of 80 rows that routing
  needed, the die is 388.800 x 209.520 um (1.86:1).
  The tile height is an even number of 0.27 um rows, so mirrored copies keep
  their rails.
* A horizontal always-on spine of 80 rows (21.60 um) runs the full width,
  with four tiles above and four below. At 74 rows (19.98 um) the global
  route overflowed where the register file's, the scanner's and the pair
  slices' wires run side by side (``runs/top-route-1.rst``). Channels lie on the site and row grid:
  10.368 um (24 sites of 0.432 um) between columns and at the east and west
  edges, 10.26 um (38 rows) at the south and north edges, at most 12 um
  everywhere. The channels beside the tiles carry wires only. Their rows lie
  under placement blockages without taps, because a repeater there would sit
  between two tiles that close every horizontal layer. The channels along
  the south and north edges hold always-on rows for the input buffers and
  repeaters.
* Column c (0 to 3, west to east) holds pair 2c below the spine (R0, pins on
  its north edge) and pair 2c+1 above it (MX, pins on its south edge), so every
  tile's buses and clock pin face the spine.
* The spine beside column c holds the two pair slices. The FFT sits at the
  spine's centre, and the register file, sequencer, synchronizers and
  scan-enable registers at its west end.
* South pins reach the spine through the channels beside their column on M5,
  or over the south tiles on M7. Each input is buffered at its pin.
* The tile's abstract closes M1 to M6 over its outline, and its
  obstructions end at the outline, so the top reaches every pin at the spine
  edge. The tile's rails on M1 and M2 overhang its south and north edges by
  9 nm, so the top keeps its own M1 and M2 wires 27 nm clear of those edges.
  The same abstract is handed off.
* Tile pins are on M5 along the spine edge with ``clk`` in the middle. West of
  it run the sample streams in the pair's order, then ``cfg_*`` and
  ``seed_*``. East of it run ``rst_n``, ``test_mode``, ``scan_en``,
  ``scan_in``, ``scan_out`` and ``coef_*``.

Clock, scan and power
---------------------

* ``clk`` enters at the west end on the spine's centre line. The top builds
  its tree for its own registers, and the eight tile clock pins take a trunk
  of their own along the spine's centre line, with a buffer beside each pin
  and delay buffers that bring each tile's registers (the pin plus the
  insertion delay that the tile's slow view gives) to the registers' mean
  arrival; the register tree is delayed at its root where the trunk needs
  it (``flow/top/tile_clock.tcl``, ``runs/recovery-2.rst``). ``reg_clk``
  gets a small tree at the west end, delayed to ``clk``'s mean arrival.
* ``scan_en_aon`` and ``scan_en_tile`` each pass a non-scan pipeline register
  on ``clk`` (one for the top and one beside each tile) and then a buffer tree,
  so that launch-off-shift capture meets 1.25 ns (At-speed Testing of SOC
  ICs, section 3.5). Clock gates take their domain's scan enable as test
  enable.
* Each tile has 4 chains. Top chain k of ``scan_tile_*`` runs through chain
  k mod 4 of the south tile, then of the north tile, of column k div 4. The 4
  always-on chains never mix ``clk`` and ``reg_clk`` registers, and the
  synchronizers and the scan-enable pipeline registers
  stay plain flops outside the chains. Chains stay inside one power domain
  (the report on scan stitching for at-speed coverage, chapter 4).
* Supplies are ``VDD`` (always-on), ``VDD_TILE`` (switched off-chip) and
  ``VSS`` (shared). The UPF has ``PD_AON`` and ``PD_TILE``. Tile outputs are
  clamped in the spine by ``iso_and`` (safe 0) cells. There are no level
  shifters and no retention.

Power grid
~~~~~~~~~~

The tile's grid ends in M6 straps, 0.288 um wide at a 5.4 um pitch, which
are its supply pins. The top repeats the tile's rails and M5 and M6 straps
in the spine and in the channels along the south and north edges, and lays
two meshes above them.

* M8 runs along x and M9 along y, in lines 0.48 um wide with one line of
  each net every 1.08 um, so that each net covers 44% of each layer. The
  kit asks 1 um of space beside any wire 1 um wide or more, which would hold
  two nets on one layer to 33% each, while lines under 0.5 um may stand
  0.06 um apart.
* Over the tile rows the lines carry ``VDD_TILE`` and ``VSS``, over the
  spine and the edge channels ``VDD`` and ``VSS``. The ``VSS`` lines of M9
  run the full height. The other M9 lines over the channels between the
  tiles carry ``VDD`` the full height, from the spine to the edge channels,
  and every eighth of those over a tile carries ``VDD_TILE`` across the
  spine to join the two tile rows.
* M7 holds only short straps, 0.288 um wide at a 10.8 um pitch, that take
  M8 down onto M6, over each tile onto its supply pins and across the spine
  and the edge channels onto their own M6.

The die of 388.8 x 209.52 um takes eight columns of bumps at
x = 19.4 + 50 k um, in three rows on the spine's centre line (y = 104.76 um)
and 50 um above and below it, so 24 sites in all. Every tile lies under two
sites of its row. One of them carries ``VDD_TILE`` and the other ``VSS``,
alternating between the two rows, and the spine row holds four ``VDD`` and
four ``VSS`` sites:

=====  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
row    x 19.4      69.4        119.4       169.4       219.4       269.4       319.4       369.4
=====  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
north  VDD_TILE    VSS         VDD_TILE    VSS         VDD_TILE    VSS         VDD_TILE    VSS
spine  VSS         VDD         VSS         VDD         VDD         VSS         VDD         VSS
south  VSS         VDD_TILE    VSS         VDD_TILE    VSS         VDD_TILE    VSS         VDD_TILE
=====  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

That is 8 ``VDD_TILE``, 4 ``VDD`` and 12 ``VSS`` sites. ``VDD`` needs a
fourth site for the length of the spine rather than for its current.

We take the currents from the workload run of the bench. The toggle rates
of every register over its 5 us window are set on the placed netlists at
SS, and the timer carries them through the logic. That gives 26.8 mW a tile
and 19.0 mW for the top, so at 0.63 V 42.5 mA a tile, 340 mA on
``VDD_TILE``, 30 mA on ``VDD`` and 370 mA on ``VSS``.

The kit's extraction rules give M8 and M9 8.45 and 8.89 ohm per um at
40 nm, or 0.34 and 0.36 ohm per square. We use 0.4 ohm per square for both,
the value of the sign-off extraction, so that each mesh at 44% has
0.91 ohm per square along its lines. Along a tile row ``VDD_TILE`` flows in
x on M8. The row is 83.7 um tall and draws 0.45 mA per um of its length,
which gives 0.011 ohm per um. Halfway between two ``VDD_TILE`` bumps 100 um
apart the drop is 0.011 x 0.45 mA x (50 um)^2 / 2 = 6.1 mV (0.97%), and at
the open end of the row, 59 um beyond its last bump, 8.5 mV (1.4%).

A finite-difference model of both meshes over the whole die, with each pad
as a 20 um square, adds the spreading from the pads:

==========  =======  =====  ========================  ====================
rail        current  bumps  drop at the workload      at 33% coverage
==========  =======  =====  ========================  ====================
VDD_TILE    340 mA   8      10.7 mV (1.70%)           2.27%
VSS         370 mA   12     7.9 mV (1.26%)            1.68%
VDD         30 mA    4      5.8 mV (0.93%)            1.24%
==========  =======  =====  ========================  ====================

The top's share is 2.1% (13.2 mV) at the workload, so the meshes leave
about 0.4% for the vias, M7 and the spine's M6 and M5, which the model
leaves out and the sign-off run counts. Each bump goes to sign-off as feed
points along its own net's M9 lines under the pad.

The routed levels draw less than the estimate. Release 1.3's release run
(``runs/release-5.rst``, commit f41239a) measures 7.19 mW a tile at the
workload (tile-route-6) and 67.10 mW for the top (top-route-20), with each
tile counted at its own figure. That run gives:

==========  ======================  ==================================================
rail        drop at the workload    worst point
==========  ======================  ==================================================
VDD_TILE    3.55 mV (0.56%)         inside tile 0, at (52.5, 52.0) um
VSS         3.70 mV (0.59%)         ``clk`` leaf buffer in the spine, at
                                    (199.2, 113.9) um
VDD         5.80 mV (0.92%)         ``clk`` leaf buffer at the west end of the
                                    spine, at (5.9, 96.9) um
==========  ======================  ==================================================

The worst ``VDD`` point lies at the west end of the spine, within 20 um of
the root of ``clk``'s register tree with its delay stages, a dozen of that
tree's leaf buffers, leaf buffers of ``reg_clk`` and the input buffers of
the register port. The meshes and M7 cover the edge channels too, since fed
by their own M5 straps alone the south channel dropped past the top's share
at the root buffer of the ``clk`` tree (``runs/top-route-2.rst``).

The maps below show the static drop of each supply net at the workload,
drawn by ``make ir-maps`` from the voltage that sign-off's ir check gives
every supply pin. Each bin shows its worst pin, and each title names the
sign-off run and the commit that made it; all five come from the release
run. The tile's own grid drops 0.995 mV (0.158%) on ``VDD`` and 1.13 mV
(0.180%) on ``VSS``, within its share of 0.3%. Its M5 straps stand at
2.7 um, since at 5.4 um the drop at a clock leaf buffer passed that share
(``runs/signoff-tile-2.rst``).

.. figure:: images/ir_nbic_tile_VDD.png
   :width: 70%

   Drop on the tile's ``VDD``, which the top joins to ``VDD_TILE``.

.. figure:: images/ir_nbic_tile_VSS.png
   :width: 70%

   Drop on the tile's ``VSS``.

.. figure:: images/ir_nbic_top_VDD_TILE.png
   :width: 90%

   Drop on the top's ``VDD_TILE``, over the tiles' supply pins.

.. figure:: images/ir_nbic_top_VDD.png
   :width: 90%

   Drop on the top's always-on ``VDD``, in the spine and the edge channels.

.. figure:: images/ir_nbic_top_VSS.png
   :width: 90%

   Drop on the top's ``VSS``.

Tile port budgets
-----------------

Every tile port is registered inside the tile, and the spine registers each
signal at the other end, so each port path is one ``clk`` period of 1250 ps
from register to register, less 40 ps of uncertainty. The tile's clock pins
are balanced to the spine's registers, so both levels count their share from
the mean clock arrival at the tile's registers. We estimate each outside path
at SS with the kit's slow views and the M4 and M5 wire values of the
platform (about 20 ohm and 0.18 fF per um, so about 110 ps per 185 um behind
a BUFx4):

* Streams, error, configuration and seeds are launched by registers of the
  pair slice beside the tile and cross only the spine edge, about 40 um. A
  flop with its load takes about 70 ps and the wire with one buffer about
  60 ps, so about 130 ps.
* ``scan_en`` comes from its own pipeline register beside the tile, and
  ``scan_in`` from the neighbouring tile's ``scan_out`` through one clamp,
  about 150 ps with that tile's output path.
* ``rst_n`` comes from the sequencer at the spine's west end through the
  ``test_mode`` override and reaches the far column over about 330 um with a
  fan-out of eight tiles, about 370 ps.
* ``out_data``, ``out_valid`` and ``scan_out`` pass a clamp (about 25 ps),
  the output select (about 50 ps) and about 40 um of wire to the top output
  register (about 60 ps), with 30 ps of setup, so about 165 ps.
* ``coef_a`` and ``coef_active`` pass a clamp, about 330 um of spine to the
  register file (about 220 ps) and its read multiplexer (about 150 ps) before
  the read data register, with setup about 425 ps.

Inside the tile an input needs its buffer and the setup of its port register,
and an output its clock-to-output time and an output buffer, together under
300 ps even for the heavily loaded coefficient registers. We therefore give
the outside 500 ps in each direction, and 700 ps to the two long paths:

=======================================  =========  ============  ==========
ports                                    outside    budget        tile keeps
=======================================  =========  ============  ==========
inputs but ``rst_n``                     150 ps     500 ps        710 ps
``rst_n``                                370 ps     700 ps        510 ps
outputs but ``coef_*``                   165 ps     500 ps        710 ps
``coef_a``, ``coef_active``              425 ps     700 ps        510 ps
=======================================  =========  ============  ==========

The minimum delays are 0 both ways, so each level holds its own hold margin
from the mean arrival and takes no credit for the other's clock-to-output
time. In ``shift`` the same delays stand against a period of 10 ns.
``test_mode`` is static and held by case analysis in every mode.

Budgets
-------

* Timing: the trial netlist is placed with WNS at SS, OCV, uncertainty, scan
  flops and clock gates within 62 ps (5%) of 1.25 ns. Before detailed routing
  we want placed WNS of 0 or better with an estimated propagated clock.
* IR: 3% at SS and 1.25 times the peak workload is 2.4% at the workload,
  shared as 0.3% in the tile and 2.1% at the top.
* SLVT at most 35% of the cells at each level. Signal routing tops out at M5
  in the tile and M7 at the top.

Timing exceptions
-----------------

The exceptions in the constraints are:

* ``rst_n``, ``reg_rst_n`` and ``tile_rail_good`` are asynchronous and each
  enters a two-flop synchronizer. Only the wire to the first stage is bounded,
  to 1.25 ns, and hold does not apply.
* At the top, scan data ports have a multicycle path of four cycles (hold
  three) in ``func``, ``bypass`` and ``capture``. Scan data moves only at
  the 10 ns shift period, which is four ``reg_clk`` cycles and eight ``clk``
  cycles. A scan flop computes Q from SI only while its enable is high
  (``Q = SE ? SI : D``), ``func`` and ``bypass`` hold both enables low, and
  launch-off-shift capture drops the enable before the capture edge, so in
  these modes no value on a scan port reaches a flop or leaves one at the
  capture edge. The kit's scan flops time SI whatever the enable, which is
  why the case analysis alone does not remove these paths. ``shift`` times
  them at 10 ns. The scan simulation asserts that the enable at the first
  and last flop of every chain is low at the capture edge
  (``tests/scan_shift_tb.sv``), and a run with the enable held high fails
  (``make scan-los-bad``).
* Each chain's scan ports are timed on the clock of its flops. Chains follow
  the clocks in name order, so ``scan_aon_in[3]`` and ``scan_aon_out[3]``
  are on ``reg_clk`` and the other scan ports on ``clk``. The floorplan check
  fails a chain whose flops are on another clock than its ports.
* Case analysis holds ``test_mode`` and the scan enables per mode, and in
  ``bypass`` the sequencer's clamp and select registers, which stay set while
  the tiles are off.
* The flow's own constraints (no mode named) leave ``test_mode`` and the
  scan enables free, so that the shift paths get hold repair. The top's tree
  and global-route stages and the repair stage of both levels leave paths
  from ``test_mode`` out of setup repair, since every sign-off mode holds it
  constant by case analysis and none of those paths is timed at speed
  there; sign-off's slack check, with the modes' own constraints, is what
  shows the rest met. This is no exception in the constraints that sign-off
  reads (``runs/top-route-4.rst``).

Releases
--------

Release 1.2 adds the ramp timeout to the sequencer (`Ramp timeout`_), and
release 1.3 lets the scanner pass over a pair without samples and keeps the
seed table through ``rst_n`` alone (`Ingress scanner`_, `Clocks and
resets`_). ``rtl/`` and the bench hold release 1.3, the tile is unchanged
since release 1.1, and the top is laid out from ``rtl/`` by its own flow,
as in release 1.1. Release 1.2's top was a functional ECO of release 1.1's
layout instead (``runs/eco-2.rst``).

RTL freeze
----------

The RTL is frozen at commit dd3a488. At that point the bench passed every run
on both levels, line coverage of the top's runs was 98.8% and branch coverage
96.7%, and the mutation runs caught 28 of 30 drawn mutants and 20 of 20 in
control logic. Coverage and mutants run in CI from here on. A later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, named in its commit message.
