Convergence study of the specified arithmetic
=============================================

Run ``tests/model_study.sh`` on the reference model (commit c1c8f43 and the
model before it), closing the loop through a training slicer with a tail
canceller, three tones per pair at 0.05, 0.10 and 0.15 of full scale, seeds a
quarter bin off, D = 0 and 31.

The first version of the tracking update, with one step shift for every
notch frequency, failed at the band edges:

===  =====  =========  ==============
D    tone   drop (dB)  final a (bins)
===  =====  =========  ==============
0    0.5    36.1       0.211
0    15.5   20.0       15.305
31   0.5    19.4       0.774
31   15.5   15.1       15.261
===  =====  =========  ==============

The loop gain of the a update is about 1.25e-3 (A / 0.1)^2 / sin^2(2 pi f / 32)
per sample at NOTCH_MU 8, which is 0.29 for a 0.15 tone at bin 0.5. With
17 + D - 3i cycles between the state and the update, the loop is stable only
below about 0.09 at D = 0 and 0.03 at D = 31, while the weakest mid-band tone
has a gain of only 3e-4. No single step size serves both ends. A larger
NOTCH_MU with more bits of a, and a coarser 0/2/4/6 schedule, were tried and
failed (14 dB at the edge).

The fix shrinks the step by 1 to 3 more bits as \|a\| approaches 2 (the plan's
"Frequency tracking"). With it all twelve cases pass:

============  ================  ==================
tone set      worst drop (dB)   slowest (cycles)
============  ================  ==================
edges         38.4              5,376
mid-band      50.3              7,680
mixed         47.6              7,168
============  ================  ==================

The study also showed that a slicer placed directly on the pair output makes
about 3,100 wrong decisions in 4,096, because the notch tail carries about 19%
of the signal power and seven FIR taps cannot remove it. The equalizer after
the canceller must cancel the tail, so the study and the bench form their
error from a slicer behind a tail canceller.

Not checked here: seeds from the scanner (the study loads them directly) and
tones closer than 1.5 bins.
