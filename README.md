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
`rst_n`. The change is a functional ECO of release 1.1's signed-off top
(`doc/plan.rst`, section *Release 1.2*; `runs/eco-2.rst`). The repository
holds one design: `rtl/` and `tb/` are release 1.2's sources, and
`signoff/nbic_top.toml` signs off the shipped top, the ECO's final layout
in `build/nbic_top_eco`, with a `[frozen]` table against release 1.1's
repaired top. Only that start database comes from release 1.1: `make`
builds it in `build/nbic_top` from release 1.1's sources, which it
recovers from the repository itself by applying the reverse patches of
`start/` to a copy (`make start-src`), so a clean checkout without history
serves; `signoff/nbic_top_start.toml` names that top for its repair
stage's extraction. The tile does not change.

The reference of sign-off's `equiv` on the shipped top is the ECO
synthesis (`flow/eco/eco_synth.tcl`): release 1.1's synthesized netlist
with the patch's cells added and removed as on the layout, without scan,
clock tree or repair, which the equivalence checker proves equal to `rtl/`
(`make equiv-eco-synth`) and sees fail against release 1.1's RTL (`make
equiv-eco-synth-bad`). Against the stand-alone synthesis of the new RTL,
which builds unchanged arithmetic in other ways, the check had decided no
register, which kept release 1.2 from sign-off in its first release run
(`runs/release-3.rst`; design review E7).

Release 1.2 is signed off at commit 75ac1f0: one `make signoff
SIGNOFF_ARGS=--release` on a clean clone of that commit beside the locked
files, built from an empty folder, gave SIGNOFF PASS for the tile and for
the shipped top under the release bars, with `lock` passing in both and
`frozen` (7 of 7, not N/A), `equiv` (6 of 6) and `rtl` passing on the top,
and all 18 of the project's own checks passed (`runs/release-4.rst`). The
final DEFs are those of the first release run at e3257b4 (tile
c347e933d664eec9831613f818a022fe, shipped top
6adcad2c87fcef63679533b8aac79301). Release 1.1 stays signed off
(`runs/release-2.rst`); its figures stand beside release 1.2's below.

The figures below are those of the recorded whole runs: the tile's
tile-route-6 (`runs/signoff-tile-3.rst`), the shipped top's top-eco-2
(`runs/signoff-top-4.rst`, recorded at commit 082759a; its power with
the tiles after the tile's own run) and release 1.1's top's top-route-19
(`runs/signoff-top-3.rst`), all in `runs/signoff.csv`; other figures name
their run.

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
| mutants caught | 85% of drawn, 70% of control | 30 of 30, 20 of 20 by the main bench alone (`runs/mutants-1.rst`), also in the release run, so tile mutants 17, 23, 104 and 111 are caught there (`runs/release-3.rst`) | 28 of 30, 20 of 20, also by the main bench alone in the release run (`runs/release-4.rst`); 13 of 13 made by hand caught (`runs/eco-2.rst`) | 28 of 30, 20 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review with the rows of release 1.2 (`doc/design_review.rst`), the reference
models, the RTL of both levels in `rtl/` (frozen at dd3a488, with release
1.2's change of the top), the testbench in `tb/` with coverage and mutants
at their bars and its `ramp_timeout` run of 23 cases, constraints for every
mode, both levels of release 1.1 from RTL to a GDS that passes every
sign-off check (recorded runs of both, and the release run
`runs/release-2.rst`), release 1.2's ECO of the top from release 1.1's
repaired database to a GDS that passes every sign-off check under the
release bars with the tile (`runs/eco-2.rst`, `runs/signoff-top-4.rst`,
`runs/release-4.rst`), the ECO synthesis with its
proof against `rtl/` and its failing case, the proof of the shipped top's
final layout with scan held off (`make equiv-layout-eco`), the repair stage
after routing at both levels (`runs/eco-1.rst`), the scan structure,
allowed structure and the scan-data exception with its assertion
(`runs/scan-1.rst`), the cell and power recovery of release 1.1
(`runs/recovery-1.rst` to `runs/recovery-4.rst`), the project's own checks
on the final databases (scan shift with launch-off-shift capture,
four-state reset check, flat timing, SLVT share, floorplan checks,
power-cycle acceptance), hand-off views of the tile and of the shipped top
whose constraints read nothing outside the hand-off folder (`make handoff`;
`make handoff-check` passed on the tile's three modes and the top's four
at SS), IR maps and the integration notes (`doc/integration.rst`).
`signoff/pending` is empty.

Open:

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
  (`runs/recovery-2.rst`). The shipped top's worst setup path crosses from
  that later reg_clk into the sequencer.
- Sign-off's `rtl` check rests 505 of the tile's compare points and 124 of
  the shipped top's 17,494 on random cycles rather than a proof; the
  project's own proofs cover the placed tile, the ECO synthesis and the
  shipped top's layout with scan held off.
- The power-cycle acceptance with routed delays at SS (`make
  acceptance-sdf-eco`, about 75 minutes, outside `make signoff`) was not
  run again at the release; it passed on the same layout (`runs/eco-2.rst`).
- CI passed 14 of 14 checks on a clean clone of commit 75ac1f0 in 36
  minutes on this machine, beside the release run at the lowest priority;
  later commits change records and documents. The 20 minutes aimed at are
  not met.

## Using it

The project needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD and KLayout for pictures, checks
and the GDS merge, Verilator, and the machine's `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of the tile and of the shipped top, release 1.1's sources recovered from `start/`, the tile through placement with its placed checks, the equivalence proofs of the placed tile and of the shipped top's stand-alone synthesis, early sign-off of the tile and the top, the tile's scan checks with the failing launch-off-shift case, the floorplan checks |
| `make synth` | netlists of the tile and of release 1.1's top, the ECO's start |
| `make final-tile final-top` | the tile and release 1.1's top to their routed databases, GDS and views |
| `make start-src` | release 1.1's sources in `build/nbic_top/src`, from `rtl/`, `tb/` and `model/` with the reverse patches of `start/` |
| `make synth-eco equiv-eco final-eco` | the shipped top: the stand-alone synthesis of `rtl/` and its proof, and the ECO of release 1.1's top to its routed database and GDS (`flow/eco.mk`) |
| `make eco-synth equiv-eco-synth equiv-eco-synth-bad` | the ECO synthesis, the reference of sign-off's `equiv` on the shipped top, its proof against `rtl/`, and the same proof failing against release 1.1's RTL |
| `make check-eco-frozen xcheck-eco scan-top-eco flat-timing-eco check-slvt-eco check-floorplan-top-eco acceptance-eco` | the `[frozen]` list against the patch, and the project's own checks on the shipped top |
| `make equiv-layout-eco equiv-layout-eco-bad` | the proof of the shipped top's final layout, with scan held off, against `rtl/`, and the same proof failing against release 1.1's RTL |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and UPF of the tile and of the shipped top in `build/handoff/` (`make handoff-top` gives release 1.1's) |
| `make handoff-check handoff-check-bad` | each mode of the hand-off SDC at SS against the flow's SDC on the final layout, with no file read from outside the hand-off folder, and the same check failing on two bad folders |
| `make clock-edges` | registers with and without a rising clock edge in each mode at SS in OpenROAD's timer, for the tile and the shipped top, in `build/clock_edges/` |
| `make signoff` | the `signoff` runs of the tile and of the shipped top, and the project's own checks on their final databases, with one summary; fails on any failure. `SIGNOFF_ARGS=--release` applies the release bars to both runs; `--record` belongs to a run of its own, since a release compares its figures with the record |
| `make xcheck scan-tile scan-top flat-timing check-slvt acceptance` | the project's own checks on the tile and on release 1.1's top |
| `make acceptance-sdf` | the power-cycle acceptance with routed delays at SS, about 75 minutes, outside `make signoff` |
| `make cell-growth ir-maps` | cell counts by kind, and the IR maps from the sign-off runs |
| `python3 flow/power_by_kind.py build/signoff/<design>/power/instances.tsv [nbic_tile]` | power of a level by kind of cell, from a sign-off run's instance table |

Thread counts are pinned, so runs repeat exactly. `build/` may be a link to a
cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels, release 1.2, one module per file |
| `model/` | bit-accurate reference models |
| `tb/`, `tests/` | testbench and tile bench, unit tests and the project's own checks |
| `designs/` | design descriptions of the tile, the shipped top and release 1.1's top, the ECO's start |
| `start/` | release 1.1's RTL and bench, as reverse patches of release 1.2's change to `rtl/` and `tb/` |
| `flow/` | constraints, floorplan, scan, placement, routing and check scripts, UPF |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table, sign-off figures and records of the runs that decided something |
