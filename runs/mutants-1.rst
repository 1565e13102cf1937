Tile mutants that only the tile bench caught
============================================

At a release, sign-off judges mutants by the main bench alone. In release
1.1 four tile mutants survived it, all caught by the tile bench:

====  ==========================================================  ==============================
no.   change                                                      what the port shows
====  ==========================================================  ==============================
17    ``k_shift[0]`` of section 0 stuck at 0                      b of section 0 at K_SEL 1 or 3
23    ``cfg_k[1]`` stuck at 1 in the ``k_shift`` of section 1     b of section 1 at K_SEL 0 or 1
104   reset of FIR tap 3 lost                                     output after a restart
111   error valid taken as always set                             updates from invalid errors
====  ==========================================================  ==============================

The main bench ran every model-checked pair at the default K_SEL of 2
(k = 4, ``k_shift`` = 4), where both tracker mutants give the same b. Its
errors carried zero data whenever ``err_valid`` was low, so an error taken
as valid added nothing. Its tiles always restarted into steady traffic,
which fills the tap line with new samples long before the first error of
the restart has moved a weight.

We sharpened the ``gaps`` run, so the run count stays at 11 for the top:

* Pair p runs at K_SEL (p + 1) mod 4, so every width is checked on two
  pairs against the model.
* One error of a valid sample in five is sent with ``err_valid`` low and
  nonzero data. The integration notes require that such an error updates
  nothing.
* Once the streams are quiet, every COEF_i is read back and compared with
  the model's a and active bit.
* After a power cycle each pair sends two samples 3 to 7 cycles apart with a
  forced error and FIR_MU 0, and a third once that error has moved the
  weight of that tap. Stale contents of taps 1 to 5 then reach the output.
  Taps 6 and 7 shift out of the line before any weight can read them, so a
  lost reset there shows at no port.

Results, tile configuration, commit d277a83 against 9ca3b70:

======================================  ===================  ===================
figure                                  before               after
======================================  ===================  ===================
mutants 17, 23, 104, 111, main bench    survived             caught (``gaps``)
all drawn, main bench alone             28 of 30             30 of 30
control logic, main bench alone         18 of 20             20 of 20
``gaps`` run                            4,821 cycles         6,907 cycles
``gaps`` run, simulator time            0.43 s               0.55 s
bench, 10 runs, simulator time          7.9 s                5.5 s
======================================  ===================  ===================

The mutants check reports ``all: 100.0% by the design's own bench alone,
which is what binds at a release`` and the same for control. The draw is
unchanged. A release run refuses ``--only``, so these figures come from
``--only mutants``, and the release bars were not applied by a whole run.
The simulator times are the sum of the runs' own wall times and vary with
the machine's load. The top's bench passes all 11 runs in 8.6 s, and its
mutants check gives 28 of 30 and 20 of 20 as before, with the same two
survivors (6 and 21), which no port can show.
