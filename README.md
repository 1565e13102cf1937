# Grapnel-NBIC: narrowband interference canceller

The canceller removes radio ingress from the wire pairs of a dual-port
10GBASE-T receiver. It sits between the echo and NEXT canceller and the
equalizer. Eight identical tiles, one per pair, each run a cascade of three
tracking notches and an 8-tap adaptive FIR on a switched rail. An always-on top
holds a latency-matched bypass per pair, a 32-point FFT that finds the tones and
seeds the notches, the power sequencer and an AXI4-Lite register file. The kit
is ASAP7 at 800 MHz, timed at SS 0.63 V 100 C with 5% OCV.

![routed top of top-eco-2, release 1.2: eight tiles on either side of the always-on spine](doc/images/nbic_top.png)

This is release 1.2. It adds a programmable ramp timeout to the power
sequencer (`doc/plan.rst`, section *Power sequencer*, *Ramp timeout*), so
that a tile rail that never comes good no longer holds the sequencer until
`rst_n`. The change is a functional ECO of release 1.1's signed-off top, as
the statement of work asks of an ECO: `rtl/`, the bench and the flow stay
release 1.1's and still build its top, the RTL and bench changes stand as
patches in `eco/`, and the patched top (`build/nbic_top_eco`) has its own
sign-off configuration, `signoff/nbic_top_eco.toml`, with a `[frozen]`
table against release 1.1's top (`doc/plan.rst`, section *Release 1.2*;
`runs/eco-2.rst`). The tile does not change.

Release 1.1 stays signed off (`runs/release-2.rst`). Release 1.2 is not
signed off. Its release run, one `make signoff SIGNOFF_ARGS=--release` on a
clean clone of commit e3257b4 beside the locked files (`runs/release-3.rst`),
gave SIGNOFF PASS for the tile and for release 1.1's top, and SIGNOFF FAIL
for the patched top on `equiv` alone. That check stands in
`signoff/pending` as a tool row (it reports 5,494 of the 5,509 registers of
the new synthesis as differing, with no counterexample), and a release
allows nothing open. Every other check of the patched top passed there,
`frozen`, `lock`, `rtl` and `record` among them, and so did all of the
project's own checks. Standing in for `equiv`, the equivalence checker
proves the patched top's final layout, with scan held off, equal to the
patched RTL (`make equiv-layout-eco`, added after the release commit and
run on a layout of the same DEF), as it proves the new synthesis equal to
it (`make equiv-eco`). The figures below are those of the recorded whole
runs, which each release run's `record` check found within tolerance: the
tile's tile-route-6 (`runs/signoff-tile-3.rst`), the top 1.1's top-route-19
(`runs/signoff-top-3.rst`) and the patched top's top-eco-2
(`runs/signoff-top-eco-1.rst`, run at commit 44d6877), all in
`runs/signoff.csv`; other figures name their run.

| target | limit | tile 1.1 and 1.2 | top 1.2 | top 1.1 | run |
|---|---|---|---|---|---|
| setup slack at SS, all modes | 0 (+20 kept in release 1.2) | +50.8 ps | +48.5 ps | +71.3 ps | sign-off slack |
| hold slack at FF, all modes | 0 (+3 kept in release 1.2) | +4.9 ps | +4.8 ps | +4.7 ps | sign-off slack |
| port registers from the mean clock arrival | 62.5 ps | | 16.7 ps | 16.7 ps | sign-off clocks |
| static IR drop at the workload | 0.3% tile, 2.1% top | 0.158% VDD, 0.180% VSS | 0.56% VDD_TILE, 0.64% VSS, 1.04% VDD | 0.56% VDD_TILE, 0.64% VSS, 1.04% VDD | sign-off ir |
| DRC and LVS trace | none beyond a stock block's | clean | clean | clean | sign-off drc, lvs |
| router markers | 0 | 0 | 0 | 0 | flow |
| die area | 7,051 and 81,462 um2 | 7,050.9 um2 | 81,461.4 um2 | 81,461.4 um2 | sign-off goals |
| power at the workload, SS | within 1% of 67.40 mW with the tiles | 7.19 mW | 67.43 mW with the tiles | 67.40 mW with the tiles | sign-off power |
| flat timing, every mode | +10 ps setup, +3 ps hold | | setup +36.2 ps at SS, hold +4.3 ps at FF | setup +49.6 ps, hold +4.6 ps | `make flat-timing-eco`, `make flat-timing` (`runs/release-2.rst`) |
| ECO size | about 500 cells added, 350 removed, no start cell moved | | 363 added, 108 removed, 0 moved or resized | | sign-off frozen and goals |
| throughput | 1 sample per pair per cycle | 1.0 | 1.0 | 1.0 | bench `workload` |
| sample latency, ports included | 18 cycles | 14 at its ports | 16 | 16 | bench `workload` |
| slicer error to updated coefficient | 8 cycles | 4 at its ports | 6 | 6 | tile bench `latency` |
| notch reacquisition, 20 dB | 20,000 cycles | worst tone -51.7 dB at 20,000 | every notch within 7,680 cycles after a power cycle, at zero delay and with routed delays at SS | every notch within 7,680 cycles after a power cycle, at zero delay and with routed delays at SS | `make acceptance-eco acceptance-sdf-eco` (`runs/eco-2.rst`), `runs/acceptance-2.rst` |
| placed cells | 226,000 in all, about 220,000 planned | 24,339 | 28,836; 223,548 in all | 28,581; 223,293 in all | `make cell-growth`, `doc/plan.rst` |
| SLVT share | 35% | 10.2% | 4.7% | 4.7% | `make check-slvt check-slvt-eco` |
| line and branch coverage | 90% | 98.5% and 97.7% | 98.8% and 97.1% | 98.8% and 96.7% | sign-off coverage |
| mutants caught | 85% of drawn, 70% of control | 30 of 30, 20 of 20 by the main bench alone (`runs/mutants-1.rst`), also in the release run, so tile mutants 17, 23, 104 and 111 are caught there (`runs/release-3.rst`) | 28 of 30, 20 of 20; none drawn in the new logic in top-eco-2, one (95) in the release run, caught; 13 of 13 made by hand caught (`runs/eco-2.rst`) | 28 of 30, 20 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review with the rows of release 1.2 (`doc/design_review.rst`), the reference
models, the RTL of both levels (frozen at dd3a488) and release 1.2's patch
of the top (`eco/`), the testbench with coverage and mutants at their bars
and release 1.2's bench patch with its `ramp_timeout` run of 23 cases,
constraints for every mode, both levels of release 1.1 from RTL to a GDS
that passes every sign-off check (recorded runs of both, and the release
runs `runs/release-2.rst` and `runs/release-3.rst`), release 1.2's ECO of
the top from release 1.1's repaired database to a GDS that passes every sign-off check but `equiv`
(`runs/eco-2.rst`, `runs/signoff-top-eco-1.rst`), under the release bars too
(`runs/release-3.rst`), with its layout proved equal to the patched RTL with
scan held off (`make equiv-layout-eco`), the repair stage after
routing at both levels (`runs/eco-1.rst`), the scan structure, allowed
structure and the scan-data exception with its assertion
(`runs/scan-1.rst`), the cell and power recovery of release 1.1
(`runs/recovery-1.rst` to `runs/recovery-4.rst`), the project's own checks
on the final databases of both tops (scan shift with launch-off-shift
capture, four-state reset check, flat timing, SLVT share, floorplan checks,
power-cycle acceptance), hand-off views of the tile and of release 1.2's
top whose constraints read nothing outside the hand-off folder (`make
handoff`; `make handoff-check` passed on the tile's three modes and the
patched top's four at SS), IR maps and the integration notes
(`doc/integration.rst`).

Open:

- Release 1.2 is not signed off. Sign-off's `equiv` check of the patched top
  reports 5,494 of its 5,509 registers as differing from the new synthesis
  with no counterexample, and does so for release 1.1's unpatched layout
  too; its ABC step decides none of its miter's outputs, even with
  `patience = 4`, and the release run gave the same 5,494 registers. The
  new synthesis maps logic far from the patch into other cells than
  release 1.1's (890 full adders against 881), so the check's miter
  compares arithmetic built in different ways. It stands in
  `signoff/pending` as a tool row, and under the release bars it fails the
  patched top's run. Standing in: the equivalence checker proves the final patched layout equal to the patched
  RTL with every scan flop's SE pin tied low in the proof's netlist (`make
  equiv-layout-eco`; against release 1.1's RTL the same proof fails, `make
  equiv-layout-eco-bad`), and proves the new synthesis equal to the same
  RTL (`make equiv-eco`); sign-off's `rtl` check passes the patched layout
  against the patched RTL, with 124 of 17,494 points on 20,000 random
  cycles rather than a proof. The proof of the layout says
  nothing of scan, which the scan checks cover, or of glitches.
- `reg_rst_event`, one of the bench's `ramp_timeout` cases, cannot tell an
  event lost in the reset from one taken just before it.
- In the tile's `shift` mode, OpenROAD's timer passes no rising edge
  through a clock gate whose test enable is held, so with the hand-off
  constraints 2,816 of the tile's 4,257 registers have no clock edge there
  and the hand-off counts the port budgets from other registers than
  sign-off, which times all 4,257 (`make clock-edges`, `doc/integration.rst`,
  *Open items*).
- Mutants 6 and 21 of the top survive and cannot be seen at any port: 6 is a
  reset value of a tile register that reloads every cycle while its valid is
  low, and the tile's output register forces its data to zero then; 21 is a
  reset value of the FFT's stage-2 line that only reaches the frame before
  frame 0, which is never accumulated.
- The whole design holds 223,548 placed cells with release 1.2's top,
  within the 226,000 of release 1.1 and 3,548 over the 220,000 that the
  architecture plans. Of the top's repair cells, some 2,460 stand in the
  edge channels (`runs/recovery-3.rst`).
- The register tree of the top is delayed at its root by six buffer stages
  so that the tile clock trunk can reach the far tiles early enough
  (`runs/recovery-2.rst`). The patched top's worst setup path crosses from
  that later reg_clk into the sequencer.
- CI passed 15 of 15 checks on a clean clone at commit 9babd7e in 42
  minutes on this machine. On a clean clone of commit 87aa1b5, `.ci/run`
  with four sign-off sessions in place of eight, run beside the release
  run at lower priority, passed 15 of 15 in 52 minutes. Later commits
  change documents and records only.

## Using it

The project needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD and KLayout for pictures, checks
and the GDS merge, Verilator, and the machine's `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of the tile, the top and release 1.2's top, the tile through placement with its placed checks, the equivalence proofs of the placed tile and of release 1.2's synthesized top, early sign-off of all three, the tile's scan checks with the failing launch-off-shift case, the floorplan checks |
| `make synth` | netlists of both levels in `build/` |
| `make final-tile final-top` | each level to its routed database, GDS and views |
| `make eco-src synth-eco equiv-eco final-eco` | release 1.2's top: the patched sources, their synthesis and its proof against the patched RTL, and the ECO of release 1.1's top to its routed database and GDS (`flow/eco.mk`) |
| `make check-eco-frozen xcheck-eco scan-top-eco flat-timing-eco check-slvt-eco check-floorplan-top-eco acceptance-eco` | the `[frozen]` list against the patch, and the project's own checks on the patched top |
| `make equiv-layout-eco equiv-layout-eco-bad` | the proof of the patched top's final layout, with scan held off, against the patched RTL, and the same proof failing against release 1.1's RTL |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and UPF of the tile and of release 1.2's top in `build/handoff/` (`make handoff-top` gives release 1.1's) |
| `make handoff-check handoff-check-bad` | each mode of the hand-off SDC at SS against the flow's SDC on the final layout, with no file read from outside the hand-off folder, and the same check failing on two bad folders |
| `make clock-edges` | registers with and without a rising clock edge in each mode at SS in OpenROAD's timer, for the tile and release 1.2's top, in `build/clock_edges/` |
| `make signoff` | the `signoff` runs of the tile, release 1.1's top and release 1.2's top, and the project's own checks on the final databases, with one summary; fails on any failure. `SIGNOFF_ARGS=--release` applies the release bars to the three runs; `--record` belongs to a run of its own, since a release compares its figures with the record |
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
| `tb/`, `tests/` | testbench and tile bench, unit tests and the project's own checks |
| `eco/` | release 1.2's RTL and bench changes, as patches to `rtl/` and `tb/` |
| `flow/` | constraints, floorplan, scan, placement, routing and check scripts, UPF |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table, sign-off figures and records of the runs that decided something |
