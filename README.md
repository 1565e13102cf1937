# Grapnel-NBIC: narrowband interference canceller

The canceller removes radio ingress from the wire pairs of a dual-port
10GBASE-T receiver. It sits between the echo and NEXT canceller and the
equalizer. Eight identical tiles, one per pair, each run a cascade of three
tracking notches and an 8-tap adaptive FIR on a switched rail. An always-on top
holds a latency-matched bypass per pair, a 32-point FFT that finds the tones and
seeds the notches, the power sequencer and an AXI4-Lite register file. The kit
is ASAP7 at 800 MHz, timed at SS 0.63 V 100 C with 5% OCV.

![routed top of top-route-16: eight tiles on either side of the always-on spine](doc/images/nbic_top.png)

The block is **not signed off**. The tile's whole sign-off run gives SIGNOFF
PASS on its final layout (tile-route-5, `runs/signoff-tile-2.rst`, figures in
`runs/signoff.csv` from commit 8105589). The top has not passed: its last
layout (top-route-16) leaves 42 router markers in the spine, and the open
rows are in `signoff/pending` and `runs/top-route-3.rst`. Figures below name
their run; runs are listed in `runs/runs.csv`, and the bench figures come
from CI at commit 8105589.

| target | limit | tile | top | run |
|---|---|---|---|---|
| setup slack at SS, all modes | 0 | +54.8 ps | +38.9 ps on top-route-7; -30 ps on a reg_clk to clk path in top-route-10 | sign-off slack |
| hold slack at FF, all modes | 0 | +6.2 ps | +13.0 ps on top-route-7 | sign-off slack |
| static IR drop at the workload | 0.3% tile, 2.1% top | 0.129% VDD, 0.132% VSS | 0.57% VDD_TILE, 0.61% VSS, 0.83% VDD on top-route-6, whose grid the top still has | sign-off ir |
| DRC and LVS trace | none beyond a stock block's | clean | not run on a final layout | sign-off drc, lvs |
| router markers | 0 | 0 | 42 (top-route-16), 32 after the repair stage's mender | flow |
| die area | 7,051 and 81,462 um2 | 7,050.9 um2 | 81,461.4 um2 | sign-off goals, floorplan |
| flat timing, every mode | 0 | | setup -30.4 ps at SS, hold +3.3 ps at FF (top-route-10) | `make flat-timing` |
| throughput | 1 sample per pair per cycle | 1.0 | 1.0 | bench `workload` |
| sample latency, ports included | 18 cycles | 14 at its ports | 16 | bench `workload` |
| slicer error to updated coefficient | 8 cycles | 4 at its ports | 6 | tile bench `latency` |
| notch reacquisition, 20 dB | 20,000 cycles | worst tone -51.7 dB at 20,000 | every notch within 7,680 cycles after a power cycle | bench `converge_d31`, `make acceptance` |
| cells | 220,000 in all | 25,699 placed, 23,293 synthesized | 34,551 placed, 21,740 synthesized; 240,143 in all | tile-route-5, top-route-16, `make cell-growth` |
| tile utilization | 57% | 59.0% after routing | | tile-route-5 |
| SLVT share | 35% | 11.7% | 3.5% | `make check-slvt` |
| line and branch coverage | 90% | 98.5% and 97.7% | 98.8% and 96.7% | sign-off coverage |
| mutants caught | 85% of drawn, 70% of control | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review (`doc/design_review.rst`), the reference models, the RTL of both
levels (frozen at dd3a488), the testbench with coverage and mutants at their
bars, constraints for every mode, the tile from RTL to a GDS that passes
every sign-off check, the repair stage after routing at both levels
(`runs/eco-1.rst`), the scan structure, allowed structure and the scan-data
exception with its assertion (`runs/scan-1.rst`), the cause of the
V0.M1.AUX.3 markers (`runs/drc-1.rst`), the power-cycle acceptance
simulation at zero delay, hand-off views, IR maps of the tile and the
integration notes.

Open:

- The top's route closes in the spine only on some placements
  (`runs/top-route-3.rst`); with the final tile it leaves 42 markers, and
  32 after the repair stage's further routing.
- Hence no whole sign-off run of the final top: drc, slack, record and the
  rest in `signoff/pending`, flat timing (-30.4 ps on a reg_clk to clk path
  on top-route-10) and the top's IR maps.
- The acceptance run with routed SDF at SS went through the power cycle
  without an error in 19 minutes but was stopped before the 20,000-cycle
  reacquisition; a whole run takes about 75 minutes and is not part of
  `make signoff`.
- Mutants 6 and 21 of the top survive and cannot be seen at any port: 6 is a
  reset value of a tile register that reloads every cycle while its valid is
  low, and the tile's output register forces its data to zero then; 21 is a
  reset value of the FFT's stage-2 line that only reaches the frame before
  frame 0, which is never accumulated.
- The whole design holds 240,143 cells against about 220,000. Hold buffers
  and setup repair at the top make most of the difference (`doc/plan.rst`,
  Cell count).
- CI took 23 minutes at commit 8105589 and 24 minutes at 3c91b6a on this machine (12 of 12 checks passed each time).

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
| `make signoff` | both levels' `signoff` runs and the project's own checks on the final databases, with one summary; fails on any failure |
| `make xcheck scan-tile scan-top flat-timing check-slvt acceptance` | the project's own checks: reset X-check, scan shift with launch-off-shift capture, flat timing across the levels, SLVT share, power-cycle acceptance |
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
