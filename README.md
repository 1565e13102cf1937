# Grapnel-NBIC: narrowband interference canceller

The canceller removes radio ingress from the wire pairs of a dual-port
10GBASE-T receiver. It sits between the echo and NEXT canceller and the
equalizer. Eight identical tiles, one per pair, each run a cascade of three
tracking notches and an 8-tap adaptive FIR on a switched rail. An always-on top
holds a latency-matched bypass per pair, a 32-point FFT that finds the tones and
seeds the notches, the power sequencer and an AXI4-Lite register file. The kit
is ASAP7 at 800 MHz, timed at SS 0.63 V 100 C with 5% OCV.

![routed top of top-route-19: eight tiles on either side of the always-on spine](doc/images/nbic_top.png)

Both levels are signed off, and this is release 1.1, which takes back
cells and power from release 1.0 with the same RTL, testbench, outline,
pins, modes and sign-off. One `make signoff
SIGNOFF_ARGS=--release` on a clean checkout, placed beside the locked files
so that `lock` compares them, gave SIGNOFF PASS on both levels under the
release bars, with `lock` passing in both, and passed all ten of its checks
(`runs/release-2.rst`): the tile's release run at commit 1a7eeb5 and, after
the checkout was brought to commit 3b520dc (which adds only the top's
recorded figures and documents), the top's release run and the project's
own checks. The figures below are those
of the recorded whole runs, which the release runs compared with their own:
the tile's (tile-route-6, `runs/signoff-tile-3.rst`) and the top's
(top-route-19, `runs/signoff-top-3.rst`), in `runs/signoff.csv`. Release
1.0's figures (tile-route-5 and top-route-18, `runs/signoff-tile-2.rst`,
`runs/signoff-top-2.rst`, `runs/release-1.rst`) stand beside them.
`signoff/pending` is empty. Other figures name their run; runs are listed in
`runs/runs.csv`, and the causes of the recovered cells in
`runs/recovery-1.rst` to `runs/recovery-4.rst`.

| target | limit | tile 1.1 | tile 1.0 | top 1.1 | top 1.0 | run |
|---|---|---|---|---|---|---|
| setup slack at SS, all modes | 0 | +50.8 ps | +54.8 ps | +71.3 ps | +25.7 ps | sign-off slack |
| hold slack at FF, all modes | 0 | +4.9 ps | +6.2 ps | +4.7 ps | +5.3 ps | sign-off slack |
| port registers from the mean clock arrival | 62.5 ps | | | 16.7 ps | 52 ps | sign-off clocks |
| static IR drop at the workload | 0.3% tile, 2.1% top | 0.158% VDD, 0.180% VSS | 0.129% VDD, 0.132% VSS | 0.56% VDD_TILE, 0.64% VSS, 1.04% VDD | 0.57% VDD_TILE, 1.30% VSS, 1.40% VDD | sign-off ir |
| DRC and LVS trace | none beyond a stock block's | clean | clean | clean | clean | sign-off drc, lvs |
| router markers | 0 | 0 | 0 | 0 | 0 | flow |
| die area | 7,051 and 81,462 um2 | 7,050.9 um2 | 7,050.9 um2 | 81,461.4 um2 | 81,461.4 um2 | sign-off goals |
| power at the workload, SS | below release 1.0 | 7.19 mW | 7.31 mW | 67.40 mW with the tiles | 68.76 mW with the tiles | sign-off power |
| flat timing, every mode | +10 ps setup, +3 ps hold | | | setup +49.6 ps at SS, hold +4.6 ps at FF | setup +14.6 ps, hold +5.3 ps | `make flat-timing` in the release run, `runs/release-2.rst` |
| throughput | 1 sample per pair per cycle | 1.0 | 1.0 | 1.0 | 1.0 | bench `workload` |
| sample latency, ports included | 18 cycles | 14 at its ports | 14 | 16 | 16 | bench `workload` |
| slicer error to updated coefficient | 8 cycles | 4 at its ports | 4 | 6 | 6 | tile bench `latency` |
| notch reacquisition, 20 dB | 20,000 cycles | worst tone -51.7 dB at 20,000 | the same | every notch within 7,680 cycles after a power cycle, at zero delay and with routed delays at SS | every notch within 7,680 cycles, zero delay and routed delays at SS | bench `converge_d31`, `make acceptance acceptance-sdf`, `runs/acceptance-2.rst` |
| placed cells | 226,000 in all (release 1.1), about 220,000 planned | 24,339 | 25,699 | 28,581; 223,293 in all | 32,736; 238,328 in all | `make cell-growth` |
| hold buffers | | 127 | 882 | 260 | 2,845 | `make cell-growth` |
| tile utilization | 57% | 57.7% after routing | 59.0% | | | sign-off |
| SLVT share | 35% | 10.2% | 10.0% | 4.7% | 4.0% | `make check-slvt` on the final layouts |
| line and branch coverage | 90% | 98.5% and 97.7% | the same | 98.8% and 96.7% | 98.8% and 96.7% | sign-off coverage |
| mutants caught | 85% of drawn, 70% of control | 30 of 30, 20 of 20; 28 of 30, 18 of 20 at the release | the same | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review (`doc/design_review.rst`), the reference models, the RTL of both
levels (frozen at dd3a488), the testbench with coverage and mutants at their
bars (its files and the tile bench are locked and equal to their locked
copies), constraints for every mode, both levels from RTL to a GDS that
passes every sign-off check (recorded runs of both), the repair stage after
routing at both levels (`runs/eco-1.rst`), the scan structure, allowed
structure and the scan-data exception with its assertion
(`runs/scan-1.rst`), the cause of the V0.M1.AUX.3 markers
(`runs/drc-1.rst`), the top's route (`runs/top-route-4.rst`), the cell and
power recovery of release 1.1 (`runs/recovery-1.rst` to
`runs/recovery-4.rst`: scan chains ordered along the clock tree, hold
padding only where the margin is missed, no buffering inside global
placement, the tile clock pins on a trunk of their own), the project's own
checks on the final databases (scan shift with launch-off-shift capture,
four-state reset check, flat timing, SLVT share, floorplan checks,
power-cycle acceptance at zero delay and with routed delays at SS,
`runs/acceptance-2.rst`), hand-off views of both levels (`make handoff`),
IR maps of both levels and the integration notes (`doc/integration.rst`).

Open:

- At a release, sign-off counts only the main bench, not the tile bench
  (`[[extra_bench]]`). In release 1.1 four tile mutants that only the tile
  bench caught survived there (28 of 30 and 18 of 20): 17 and 23 (the loop
  coefficient's shift, `k_shift`, of sections 0 and 1 at K_SEL other than
  2), 104 (the reset of FIR tap 3) and 111 (the error valid beside the
  gradient read). The bench's `gaps` run now catches all four, so the main
  bench alone catches 30 of 30 and 20 of 20 (`runs/mutants-1.rst`). No
  release run has been made with it yet.
- Mutants 6 and 21 of the top survive and cannot be seen at any port: 6 is a
  reset value of a tile register that reloads every cycle while its valid is
  low, and the tile's output register forces its data to zero then; 21 is a
  reset value of the FFT's stage-2 line that only reaches the frame before
  frame 0, which is never accumulated.
- The whole design holds 223,293 placed cells, within the 226,000 of this
  release and 3,293 over the 220,000 that the architecture plans. Of the
  top's 6,042 repair cells, 2,463 stand in the edge channels, because cells
  that the repairs add outside the spine's cell group are kept out of
  the spine; letting them into the spine saved 1,078 cells at global route
  but the router did not converge (`runs/recovery-3.rst`). Stronger tile
  output buffers, planned repeaters on the long crossings and a register on
  the tile outputs' path were not tried.
- The register tree of the top is delayed at its root by six buffer stages
  so that the tile clock trunk can reach the far tiles early enough; a
  faster trunk would shorten it (`runs/recovery-2.rst`).
- Sign-off's `rtl` check rests 505 of the tile's 12,843 compare points
  and 126 of the top's 17,393 (62 in release 1.0) on 20,000 random cycles
  rather than a proof; the tile is proved in full by the project's own
  equivalence check, the top by none of its own (`runs/release-2.rst`).
- CI took 25 minutes at commit f66811f on this machine (12 of 12 checks
  passed), and 40 minutes at 1a7eeb5 beside two sign-off runs and a
  simulation. Later commits change this README and no other file.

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
| `make handoff-check handoff-check-bad` | each mode of the hand-off SDC at SS against the flow's SDC on the final layout, with no file read from outside the hand-off folder, and the same check failing on two bad folders |
| `make signoff` | both levels' `signoff` runs and the project's own checks on the final databases, with one summary; fails on any failure. `SIGNOFF_ARGS=--release` applies the release bars to both runs; `--record` belongs to a run of its own, since a release compares its figures with the record |
| `make xcheck scan-tile scan-top flat-timing check-slvt acceptance` | the project's own checks: reset X-check, scan shift with launch-off-shift capture, flat timing across the levels, SLVT share, power-cycle acceptance |
| `make acceptance-sdf` | the power-cycle acceptance with routed delays at SS, about 75 minutes, outside `make signoff` |
| `make cell-growth ir-maps` | cell counts by kind, and the IR maps from the sign-off runs |
| `python3 flow/power_by_kind.py build/signoff/<design>/power/instances.tsv [nbic_tile]` | power of a level by kind of cell, from a sign-off run's instance table |

Thread counts are pinned, so runs repeat exactly. `build/` may be a link to a
cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-accurate reference models |
| `tb/`, `tests/` | testbench and tile bench (locked, equal to their locked copies), unit tests and the project's own checks |
| `flow/` | constraints, floorplan, scan, placement, routing and check scripts, UPF |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table, sign-off figures and records of the runs that decided something |
