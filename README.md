# Portia-BLW

Portia-BLW is the baseline wander canceller and slicer of one 10GBASE-T1
receiver port. Each cycle of a 1.125 GHz compute clock it takes five
equalized 10-bit PAM4 samples, subtracts a wander estimate formed from past
decisions by a 48-tap near tail in flops and a 2,048-tap far tail in SRAM,
slices the five symbols with a one-tap loop-unrolled DFE, and sends five
decisions and five 8-bit errors east. A 16-bit packet stream on a 250 MHz
management clock carries configuration and status and passes from north to
south, so four macros stack in a column. The macro is hardened flat on
ASAP7 with eight fakeram7_128x64 SRAMs, in a fixed outline of 197.91 by
97.2 um.

![Routed layout](doc/layout.png)

The picture is the routed macro of run r13: the SRAM rows along the north
and south edges, the datapath cluster west of centre, the far-tail lanes
between the rows and the clock tree in colour.

**Signed off.** `make signoff` (run r13, commit 81a5134, from an empty build
folder) gives SIGNOFF PASS from the sign-off command, with 28 checks passing,
and every check of the project's own passes. `signoff/pending` is empty.

## Targets

All figures are from run r13, `make signoff` on the frozen RTL (eef5c8f) and
outline (d98aa0f), unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, functional mode | slack >= 0 at SS, TT, FF | +27.5 ps (SS), +263.4 ps (TT), +325.5 ps (FF) | sign-off slack |
| Setup, shift mode | slack >= 0 | +388.6 ps (SS) | sign-off slack |
| Hold, both modes | slack >= 0 | +8.4 ps (FF), +15.2 ps (TT), +27.9 ps (SS) | sign-off slack |
| Placed setup, functional mode, SS | within 5% of 888 ps (WNS >= -44 ps) | +37.3 ps, TNS 0 (r12 and CI at 81a5134) | placed timing, `bash .ci/run` |
| Compute-clock insertion delay, SS with OCV | at most 350 ps | 243.6 ps at SRAM 3's clock pin, registers 202.7 ps on average | `make insertion-delay-routed` |
| Port-register skew and clock slew | sign-off's bounds | 12.9 ps at SS (bound 44.4 ps); slew 30.8 ps at TT (bound 60 ps) | sign-off clocks |
| SLVT share | at most 32% of cells | 8.6% (4,446 of 51,560) | `make slvt-share` |
| Idle standard-cell power, SS | at most 15% of full load | 6.1% (1.22 of 20.04 mW) | `make idle-ratio` |
| Static IR drop | at most 2% per rail | 1.11% (7.8 mV, VSS) | sign-off ir |
| Liberty models SS, TT, FF | every port arc within 5 ps | 0 of 608 arcs beyond 5 ps at each corner; worst 0.57 ps (SS) | `make check-liberty` |
| Stacked pair | north pins meet south twins, straps repeat | 28 of 28 pins, 19 M9 and 36 M8 straps across the seam; packet margin 3.31 ns at SS | `make check-stack` |
| Throughput | 5,000 decisions per 1,000 cycles | 5,000 | sign-off bench, workload run |
| Packet forwarding latency | at most 3 management cycles | 2 | sign-off bench, workload run |
| Cell count | planned about 50,000, corrected to the count | 46,167 synthesized (NEAR_TAPS = 48), 51,560 routed | sign-off size, r02 |
| Utilization | 54% at the floorplan | 54.0% at the floorplan, 56.6% routed | `make utilization` |
| Power, workload | | 48.0 mW at TT, an estimate (typical-only SRAM view) | sign-off power |
| Coverage | 90% of lines and branches | 98.2% lines, 96.4% branches | sign-off coverage |
| Mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | sign-off mutants |
| Scan | eight chains, none across domains | 1046 (six), 1047, 270 flops, each flushed | `make scan-shift` |
| Four-state run | no unknown control output after reset | none, on RTL, synthesized and routed netlists | `make xcheck` |

The kit's SRAM has a typical view only, derated by 10% each way at every
corner, so slacks on SRAM paths and the SRAM power are estimates. The run
records in `runs/` give the paths, causes and fixes behind each
figure, with excerpts of the sign-off report. Flat timing across a
hierarchy does not apply: the macro is one flat level with no hardened
partition.

A picture of two copies stepped vertically, with their M9 straps running on
across the seam, is in `doc/stacked_pair.png`.

## What is closed and what is open

Closed: the specification with its model and vectors, the full RTL (frozen
at eef5c8f), the self-checking testbench, the constraints of both modes,
synthesis, scan, the floorplan, the power grid, the clock tree, routing,
fill and GDS, the whole sign-off in both modes, the timing models, and the
project's own checks of insertion delay, SLVT share, utilization, idle
power, the Liberty models, the stacked pair, the scan shift through all
eight chains and the four-state run.

Open: nothing is pending. Three mutants survive the bench; each is shown to
be unobservable at the ports in `doc/verification.rst`, and one of them
marks a gap in the specification that is listed there.

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, vector check, sign-off's lock, design, bench, coverage and mutant checks, the layout to placement with its checks, equivalence, sign-off's early run and the floorplan check |
| `make signoff` | the layout from the RTL to GDS, the whole sign-off, and every check of the project's own |
| `make handoff` | GDS, LEF, the three Liberty models, pin order, netlist, SPEF and SDC in `build/handoff` |
| `make vectors` | regenerates `tests/cases/*/` from the scenarios and the model |
| `make synth`, `make place`, `make final` | synthesis, the layout to placement, and to GDS |
| `make equivalence` | equivalence of the synthesized and placed netlists with the RTL |
| `make checks`, `make check-liberty`, `make check-stack` | the project's own checks |

Synthesis, the layout stages and the views restart when the content of a
committed input changes, not its date, so a fresh checkout beside a kept
`build/` folder redoes only what changed. Sign-off is configured in `signoff/portia_blw.toml`, which includes the
specification's limits in `signoff/portia_blw.limits.toml`. Short excerpts
of the sign-off report are in `runs/`.

## Documents

- `doc/specification.rst`: behaviour, number formats and cycle relations
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/plan.rst`: clocks, budgets, memories, floorplan, grid, clock tree and scan
- `doc/verification.rst`: the model, the vector files, the runs and the surviving mutants
- `doc/design_review.rst`: review findings with the test or run for each
- `doc/integration.rst`: hand-off views, stacking, clocks, resets, test and power for the chip
