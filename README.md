# Grapnel-NBIC: narrowband interference canceller

The canceller removes radio ingress from the wire pairs of a dual-port
10GBASE-T receiver. It sits between the echo and NEXT canceller and the
equalizer. Eight identical tiles, one per pair, each run a cascade of three
tracking notches and an 8-tap adaptive FIR on a switched rail. An always-on top
holds a latency-matched bypass per pair, a 32-point FFT that finds the tones and
seeds the notches, the power sequencer and an AXI4-Lite register file. The kit
is ASAP7 at 800 MHz, timed at SS 0.63 V 100 C with 5% OCV.

![routed top of top-route-20, release 1.3: eight tiles on either side of the always-on spine](doc/images/nbic_top.png)

This is release 1.3. The ingress scanner passes over a pair that gives no
valid sample for 1,024 cycles, so that the pairs of a port without a link no
longer stop the scan of the others, and the scanner's seed table keeps its
seeds through `rst_n` alone, so that the start-up load after such a reset
takes them (`doc/plan.rst`, sections *Ingress scanner* and *Clocks and
resets*; review rows S1 and S2 in `doc/design_review.rst`). Release 1.2
added the programmable ramp timeout of the power sequencer. `rtl/` and
`tb/` hold release 1.3, the tile is release 1.1's, and the top is laid out
from `rtl/` by its own flow (top-route-20), signed off by
`signoff/nbic_top.toml`.

Release 1.2's top was a functional ECO of release 1.1's layout
(`runs/eco-2.rst`, `runs/release-4.rst`). Its scripts and patches stay in
the tree outside the build and CI: `flow/eco.mk`, `flow/eco/`,
`tools/hooks/eco/`, `start/`, `designs/nbic_top_start.json` and
`signoff/nbic_top_start.toml`. They run at commit 1d8a80d.

Release 1.3 is signed off at commit f41239a: one `make signoff
SIGNOFF_ARGS=--release` on a clean clone of that commit, from an empty build
folder, gave SIGNOFF PASS for the tile (28 checks, `record` 20 of 20) and for
the top (30 checks, `record` 22 of 22) under the release bars, and the
project's own checks passed 10 of 10 on the final databases
(`runs/release-5.rst`). The power-cycle acceptance with routed delays at SS
passed on the same layout after the run. The figures below come from that run:
tile-route-6 (tile, DEF MD5 c347e933d664eec9831613f818a022fe) and top-route-20
(top, DEF MD5 c0abb98137da96c95078b1ad860bdebc), and equal those recorded in
`runs/signoff.csv`.

| target | limit | tile | top | run |
|---|---|---|---|---|
| setup slack at SS, all modes | 0 | +50.8 ps | +29.5 ps | sign-off slack |
| hold slack at FF, all modes | 0 | +4.9 ps | +6.6 ps | sign-off slack |
| port registers from the mean clock arrival | 62.5 ps | | 29.6 ps | sign-off clocks |
| static IR drop at the workload | 0.3% tile, 2.1% top | 0.158% VDD, 0.180% VSS | 0.92% worst net | sign-off ir |
| DRC and LVS trace | none beyond a stock block's | clean | clean | sign-off drc, lvs |
| router markers | 0 | 0 | 0 | flow |
| die area | 7,051 and 81,462 um2 | 7,050.9 um2 | 81,461.4 um2 | sign-off goals |
| power at the workload, SS | within 1% of 67.40 mW with the tiles | 7.19 mW | 67.10 mW with the tiles | sign-off power |
| flat timing, every mode | 0 setup, 0 hold (the check fails below 0) | | setup +20.3 ps at SS, hold +4.9 ps at FF | `make flat-timing` |
| throughput | 1 sample per pair per cycle | 1.0 | 1.0 | bench `workload` |
| sample latency, ports included | 18 cycles | 14 at its ports | 16 | bench `workload` |
| slicer error to updated coefficient | 8 cycles | 4 at its ports | 6 | tile bench `latency` |
| notch reacquisition: each tone in `pairP_out_data` at least 20 dB below its input level from 20,000 cycles after the clamps open | 20,000 cycles | worst tone -51.7 dB at 20,000 | each tone at least 20 dB down within 7,680 cycles after a power cycle, worst -40.6 dB at 20,000, at zero delay and with routed delays at SS | `make acceptance acceptance-sdf` |
| placed cells | 226,000 in all, about 220,000 planned | 24,339 | 26,196; 220,908 in all | `make cell-growth`, `doc/plan.rst` |
| SLVT share | 35% | 10.2% | 4.3% | `make check-slvt` |
| line and branch coverage | 90% | 97.0% and 95.3% | 98.8% and 97.3% | sign-off coverage |
| mutants caught | 85% of drawn, 70% of control | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

The limit of flat timing is the check's bar, 0 ps; the block's own runs
carry the margins.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review with the rows of releases 1.2 and 1.3 (`doc/design_review.rst`), the
reference models, the RTL of both levels in `rtl/` (frozen at dd3a488, with
the top's changes of releases 1.2 and 1.3), the testbench in `tb/` with
coverage and mutants at their bars and the parts that fail on release 1.2's
RTL (`scan_gaps`, part `silent_pairs`; `resets`, part `seed_table`),
constraints for every mode, both levels from RTL to a GDS that passes every
sign-off check, the repair stage after routing at both levels
(`runs/eco-1.rst`), the scan structure, allowed structure and the scan-data
exception with its assertion (`runs/scan-1.rst`), the cell and power
recovery of release 1.1 (`runs/recovery-1.rst` to `runs/recovery-4.rst`),
the project's own checks on the final databases (scan shift with
launch-off-shift capture, four-state reset check, flat timing, SLVT share,
floorplan checks, power-cycle acceptance), the release run of release 1.3
(`runs/release-5.rst`), the hand-off views of the tile and the top built
from that run's layouts with `make handoff-check handoff-check-bad` passing,
the IR maps of both levels drawn from that run (`doc/plan.rst`, *Power
grid*), and the integration notes (`doc/integration.rst`). `signoff/pending`
is empty.

Open:

- The bench does not check the exact 1,024th cycle of a pass over, nor that
  a pass over discards a pair's partial frames; it checks that silent pairs
  are passed over and that the other pairs are rescanned within three
  sweeps. The register-port check no longer asks for ready low after a reset
  pulse too short to reach its window, so it says nothing of ready during
  such a pulse.
- The plan does not state the outcome of a scan that ends in the cycle in
  which `reg_rst_n` clears the seed table.
- `reg_rst_event`, one of the bench's `ramp_timeout` cases, cannot tell an
  event lost in the reset from one taken just before it.
- In the tile's `shift` mode, OpenROAD's timer passes no rising edge
  through a clock gate whose test enable is held, so the hand-off counts the
  port budgets from other registers than sign-off (`make clock-edges`,
  `doc/integration.rst`, *Open items*).
- Mutant 21 of the top survives and cannot be seen at any port. The whole
  run recorded at b5240bb (`runs/signoff-top-5.rst`) also counted mutant 6
  as surviving; the release run proved its mutant 6 equivalent
  (`runs/release-5.rst`).
- The register tree of the top is delayed at its root by six buffer stages
  (`runs/recovery-2.rst`); the top's worst setup path, +29.5 ps, crosses
  from that later `reg_clk` into the sequencer.
- Sign-off's `rtl` check rests 505 of the tile's 12,843 compare points and
  64 of the top's 17,524 on random cycles rather than a proof.

## Using it

The project needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD and KLayout for pictures, checks
and the GDS merge, Verilator, and the machine's `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of the tile and of the top, the tile through placement with its placed checks, the equivalence proofs of the placed tile and of the top's synthesis, early sign-off of the tile and the top, the tile's scan checks with the failing launch-off-shift case, the floorplan checks |
| `make synth` | netlists of the tile and of the top |
| `make final-tile final-top` | the tile and the top to their routed databases, GDS and views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and UPF of the tile and of the top in `build/handoff/` |
| `make handoff-check handoff-check-bad` | each mode of the hand-off SDC at SS against the flow's SDC on the final layout, with no file read from outside the hand-off folder, and the same check failing on two bad folders |
| `make clock-edges` | registers with and without a rising clock edge in each mode at SS in OpenROAD's timer, for the tile and the top, in `build/clock_edges/` |
| `make signoff` | the `signoff` runs of the tile and of the top, and the project's own checks on their final databases, with one summary; fails on any failure. `SIGNOFF_ARGS=--release` applies the release bars to both runs; `--record` belongs to a run of its own, since a release compares its figures with the record |
| `make xcheck scan-tile scan-top flat-timing check-slvt acceptance` | the project's own checks on the tile and on the top |
| `make acceptance-sdf` | the power-cycle acceptance with routed delays at SS, about 45 minutes, outside `make signoff` |
| `make cell-growth ir-maps` | cell counts by kind, and the IR maps from the sign-off runs |
| `python3 flow/power_by_kind.py build/signoff/<design>/power/instances.tsv [nbic_tile]` | power of a level by kind of cell, from a sign-off run's instance table |

Thread counts are pinned, so runs repeat exactly. `build/` may be a link to a
cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of both levels, release 1.3, one module per file |
| `model/` | bit-accurate reference models |
| `tb/`, `tests/` | testbench and tile bench, unit tests and the project's own checks |
| `designs/` | design descriptions of the tile and the top, and of release 1.1's top, the start of release 1.2's ECO |
| `start/` | release 1.1's RTL and bench as reverse patches, for release 1.2's ECO at 1d8a80d |
| `flow/` | constraints, floorplan, scan, placement, routing and check scripts, UPF; `flow/eco*` holds release 1.2's ECO |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table, sign-off figures and records of the runs that decided something |
