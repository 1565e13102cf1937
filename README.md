# Grapnel-NBIC: narrowband interference canceller

The canceller removes radio ingress from the wire pairs of a dual-port
10GBASE-T receiver. It sits between the echo and NEXT canceller and the
equalizer. Eight identical tiles, one per pair, each run a cascade of three
tracking notches and an 8-tap adaptive FIR on a switched rail. An always-on top
holds a latency-matched bypass per pair, a 32-point FFT that finds the tones and
seeds the notches, the power sequencer and an AXI4-Lite register file. The kit
is ASAP7 at 800 MHz, timed at SS 0.63 V 100 C with 5% OCV.

![routed top: eight tiles on either side of the always-on spine](doc/images/nbic_top.png)

The block is **not signed off**. The tile's whole sign-off run gives SIGNOFF
PASS (commit 4d6154e, `runs/signoff-tile-1.rst`). The top is routed with no
overflow and no router violation (commit 9255440, `runs/top-route-1.rst`), and
its first whole sign-off run is in `runs/signoff-top-1.rst`. After its fixes
(`runs/top-route-2.rst`, layout top-route-6) partial runs pass rtl, equiv,
gatesim, parasitics, power, grid, routing and ir; a second whole run has not
been made. Other
figures come from the runs named in `runs/runs.csv` and the bench at commit
45613ff.

| target | limit | tile | top | run |
|---|---|---|---|---|
| setup slack at SS, all modes | 0 | +36.1 ps | +41.0 ps (top-route-6, partial run) | sign-off |
| hold slack at FF, all modes | 0 | +7.5 ps | -0.33 ps on two endpoints (top-route-6, partial run) | sign-off |
| static IR drop at the workload | 0.3% tile, 2.1% top | 0.257% | 0.57% VDD_TILE, 0.61% VSS, 0.83% VDD (top-route-6) | sign-off ir |
| DRC beyond a stock block's, LVS trace | none | none, clean | 3 V0.M1.AUX.3 markers, LVS trace clean (top-route-4; not rerun) | sign-off |
| flat timing across the levels, every mode | 0 | setup +28.6 ps at SS, hold +9.6 ps at FF on the routed tile inside the routed top | | `make flat-timing` |
| throughput | 1 sample per pair per cycle | 1.0 | 1.0 | bench `workload` |
| sample latency, ports included | 18 cycles | 14 at its ports | 16 | bench `workload` |
| slicer error to updated coefficient | 8 cycles | 4 at its ports | 6 | tile bench `latency` |
| notch reacquisition, 20 dB | 20,000 cycles | worst tone -51.7 dB at 20,000 | | bench `converge_d0`, `converge_d31` |
| cells | 25,000 and 20,000 planned | 26,705 placed, 23,293 synthesized | 32,523 placed, 21,483 synthesized | tile-route-2, top-route-4 |
| tile utilization | 57% | 60.0% after routing | | tile-route-2 |
| SLVT share | 35% | 11.4% | 5.2% (placed) | `make check-slvt` |
| line and branch coverage | 90% | 98.8% and 96.7% on the top's runs | | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | | sign-off mutants |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review with its two rounds (`doc/design_review.rst`), the reference models
(`model/`), the RTL of both levels (frozen at dd3a488), the testbench with
coverage and mutants at their bars, constraints for every mode, scan chains
with their shift simulation, the four-state reset check, the tile from RTL to
a GDS that passes every sign-off check, and the top routed with no overflow
and no router violation.

Open: every row of `signoff/pending`, all of them the top's: hold at FF
(-0.33 ps on two endpoints), three DRC markers, allow entries for the AXI
response constants and unread address bits, crossing entries for the scan
inputs, an unbounded clk to reg_clk scan path, then a whole run with
`--record`.

## Using it

The project needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD and KLayout for pictures, checks
and the GDS merge, Verilator, and the machine's `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of both levels, the tile through placement with its placed checks, the equivalence proof of the placed tile, early sign-off of both levels, the floorplan checks |
| `make synth` | netlists of both levels in `build/` |
| `make final-tile final-top` | each level to its routed database, GDS and views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and UPF of both levels in `build/handoff/` |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks |
| `make xcheck scan-tile scan-top flat-timing check-slvt` | the project's own checks: reset X-check, scan shift, flat timing across the levels, SLVT share |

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
