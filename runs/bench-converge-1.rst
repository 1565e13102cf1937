Convergence runs of the testbench
=================================

The testbench's runs ``converge_d0`` and ``converge_d31`` put three tones on
each pair beside full-scale PAM16, seed the notches from the scanner and ask
for every tone to be 20 dB down within 20,000 cycles, at external delays of 0
and 31 cycles. Their first version failed on pair 7 (tones of 300 input LSBs
at bins 5.1, 7.6 and 15.2), while the design matched the reference model bit
for bit.

Two causes were found.

* The scanner's interpolation compared the neighbour bin's power with the
  peak's, and full-scale data adds about the same power to every bin. Tones
  below three times a data bin's power were seeded half a bin toward
  whichever neighbour the data favoured (pair 7 got 5.50 and 14.50). The
  plan now takes the average bin power off both sides (commit 3c7bbc5). Over
  816 scans the mean seed error fell from 0.306 to 0.175 bins.
* The bench sliced the canceller's own output. The notch tail, about 1,000
  output LSBs rms at three notches against a half spacing of 256, made about
  three decisions in four wrong, so the error hardly correlated with the
  residual tones. The plan leaves the tail to the equalizer after the
  canceller, so the bench now models that equalizer as a tail canceller
  trained on the sent symbols (commit 4e3c55b).

A wider notch during acquisition was tried in the model and rejected: it was
slower with and without the tail in the error and biased a by 0.1 to 0.3 bins
at k = 2.

============  ==============================  ================================
run           worst tone, first version       worst tone, both fixes
============  ==============================  ================================
converge_d0   -14.2 dB (pair 7, bin 15.2)     -53.2 dB (pair 6, bin 14.8)
converge_d31  -18.8 dB (pair 7, bin 15.2)     -51.7 dB
============  ==============================  ================================

With the interpolation fixed but the tail still in the error, pair 7 reached
-19.3 dB at D = 0 and -23.3 dB at D = 31. Over eight more stimulus seeds at
both delays the worst tone was -37.8 dB.

Left open: tones closer than about 1.5 bins can merge into one peak, and a
strong tone raises the average so that a weak tone near bin 15.5 may go
unseeded at 16 frames (7 of 240 random cases with one to three tones).
