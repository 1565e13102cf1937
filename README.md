# Grapnel-NBIC: narrowband interference canceller

The canceller removes radio ingress from the wire pairs of a dual-port
10GBASE-T receiver. It sits between the echo and NEXT canceller and the
equalizer. Eight identical tiles, one per pair, each run a cascade of three
tracking notches and an 8-tap adaptive FIR on a switched rail. An always-on top
holds a latency-matched bypass per pair, a 32-point FFT that finds the tones and
seeds the notches, the power sequencer and an AXI4-Lite register file. The kit
is ASAP7 at 800 MHz, timed at SS 0.63 V 100 C with 5% OCV.

![routed top of top-route-18: eight tiles on either side of the always-on spine](doc/images/nbic_top.png)

Both levels are signed off, and this is release 1.0. One `make signoff
SIGNOFF_ARGS=--release` on a clean checkout gave SIGNOFF PASS on both
levels under the release bars and passed all ten of its checks
(`runs/release-1.rst`): the tile's release run at commit bdaea90, and,
after the checkout was brought to commit 974f411 (which adds only the top's
recorded figures and documents), the top's from synthesis to its release
run and the project's own checks. The figures
below are those of the recorded whole runs, which each release run compared
with its own: the tile's (tile-route-5, `runs/signoff-tile-2.rst`, recorded
from commit 8105589, the same layout) and the top's (top-route-18,
`runs/signoff-top-2.rst`, recorded from commit bdaea90), in
`runs/signoff.csv`. `signoff/pending` is empty. Other figures name their
run; runs are listed in `runs/runs.csv`.

| target | limit | tile | top | run |
|---|---|---|---|---|
| setup slack at SS, all modes | 0 | +54.8 ps | +25.7 ps | sign-off slack |
| hold slack at FF, all modes | 0 | +6.2 ps | +5.3 ps | sign-off slack |
| port registers from the mean clock arrival | 62.5 ps | | 52 ps | sign-off clocks |
| static IR drop at the workload | 0.3% tile, 2.1% top | 0.129% VDD, 0.132% VSS | 0.57% VDD_TILE, 1.30% VSS, 1.40% VDD | sign-off ir |
| DRC and LVS trace | none beyond a stock block's | clean | clean | sign-off drc, lvs |
| router markers | 0 | 0 | 0 | flow |
| die area | 7,051 and 81,462 um2 | 7,050.9 um2 | 81,461.4 um2 | sign-off goals |
| power at the workload, SS | | 7.31 mW | 68.76 mW with the tiles | sign-off power |
| flat timing, every mode | 0 | | setup +14.6 ps at SS, hold +5.3 ps at FF | `make flat-timing` on top-route-18 |
| throughput | 1 sample per pair per cycle | 1.0 | 1.0 | bench `workload` |
| sample latency, ports included | 18 cycles | 14 at its ports | 16 | bench `workload` |
| slicer error to updated coefficient | 8 cycles | 4 at its ports | 6 | tile bench `latency` |
| notch reacquisition, 20 dB | 20,000 cycles | worst tone -51.7 dB at 20,000 | every notch within 7,680 cycles after a power cycle, at zero delay and with routed delays at SS | bench `converge_d31`, `make acceptance acceptance-sdf` on top-route-18, `runs/acceptance-1.rst` |
| cells | 220,000 in all | 25,699 placed, 23,293 synthesized | 32,736 placed, 21,680 synthesized; 238,328 in all | tile-route-5, top-route-18, `make cell-growth` |
| tile utilization | 57% | 59.0% after routing | | tile-route-5 |
| SLVT share | 35% | 10.0% | 4.0% | `make check-slvt` on the final layouts |
| line and branch coverage | 90% | 98.5% and 97.7% | 98.8% and 96.7% | sign-off coverage |
| mutants caught | 85% of drawn, 70% of control | 30 of 30, 20 of 20; 28 of 30, 18 of 20 at the release | 28 of 30, 20 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review (`doc/design_review.rst`), the reference models, the RTL of both
levels (frozen at dd3a488), the testbench with coverage and mutants at their
bars, constraints for every mode, both levels from RTL to a GDS that passes
every sign-off check (recorded runs of both), the repair stage after routing
at both levels (`runs/eco-1.rst`), the scan structure, allowed structure and
the scan-data exception with its assertion (`runs/scan-1.rst`), the cause of
the V0.M1.AUX.3 markers (`runs/drc-1.rst`), the top's route and clock tree
(`runs/top-route-4.rst`), the project's own checks on the final databases
(scan shift with launch-off-shift capture, four-state reset check, flat
timing, SLVT share, floorplan checks, power-cycle acceptance at zero delay
and with routed delays at SS, `runs/acceptance-1.rst`),
hand-off views of both levels (`make handoff`), IR maps of both levels and
the integration notes (`doc/integration.rst`).

Open:

- At a release, sign-off counts only the main bench, not the tile bench
  (`[[extra_bench]]`), and four tile mutants that only the tile bench
  catches survive there: 17 and 23 (the notch tracker's step size,
  `k_shift`, of section 0) and 104 and 111 (the equalizer's tap reset and
  the error-valid register's reset). The bars still hold (28 of 30 and 18
  of 20); no main-bench run that catches them has been written.
- Mutants 6 and 21 of the top survive and cannot be seen at any port: 6 is a
  reset value of a tile register that reloads every cycle while its valid is
  low, and the tile's output register forces its data to zero then; 21 is a
  reset value of the FFT's stage-2 line that only reaches the frame before
  frame 0, which is never accumulated.
- The whole design holds 238,328 cells against about 220,000. Hold buffers
  (2,845 at the top, over a third of them before the tile input pins) and setup
  repair at the top make most of the difference (`doc/plan.rst`, Cell
  count).
- CI took 21 minutes at commit 3896e06 on this machine (12 of 12 checks passed), and 24 minutes at 02fa9bc beside two sign-off runs. Later commits change records and documents only.

## Using it

The project needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD and KLayout for pictures, checks
and the GDS merge, Verilator, and the machine's `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of both levels, the tile through placement with its placed checks, the equivalence proof of the placed tile, early sign-off of both levels, the tile's scan checks with the failing launch-off-shift case, the floorplan checks |
| `make synth` | netlists of both levels in `build/` |
| `make final-tile final-top` | each level to its routed database, GDS and views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and UPF of both levels in `build/handoff/` |
| `make signoff` | both levels' `signoff` runs and the project's own checks on the final databases, with one summary; fails on any failure. `SIGNOFF_ARGS=--release` applies the release bars to both runs; `--record` belongs to a run of its own, since a release compares its figures with the record |
| `make xcheck scan-tile scan-top flat-timing check-slvt acceptance` | the project's own checks: reset X-check, scan shift with launch-off-shift capture, flat timing across the levels, SLVT share, power-cycle acceptance |
| `make acceptance-sdf` | the power-cycle acceptance with routed delays at SS, about 75 minutes, outside `make signoff` |
| `make cell-growth ir-maps` | cell counts by kind, and the IR maps from the sign-off runs |

Thread counts are pinned, so runs repeat exactly. `build/` may be a link to a
cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-accurate reference models |
| `tb/`, `tests/` | testbench, tile bench, unit tests and the project's own checks |
| `flow/` | constraints, floorplan, scan, placement, routing and check scripts, UPF |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table, sign-off figures and records of the runs that decided something |
