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

The picture is the routed macro of run r09: the SRAM rows along the north
and south edges, the datapath cluster west of centre, the far-tail lanes
between the rows and the clock tree in colour.

**The design is not signed off.** `make signoff` (run r09) gives SIGNOFF
PASS from the sign-off command, with 28 checks passing, and every check of
the project's own passes except the Liberty models, which miss the 5 ps
target on 15 port arcs at SS. That miss stands in `signoff/pending`.

## Targets

All figures are from run r09, `make signoff` on the frozen RTL (eef5c8f) and
outline (d98aa0f), unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, functional mode | slack >= 0 at SS, TT, FF | +28.5 ps (SS), +262.4 ps (TT), +301.8 ps (FF) | sign-off slack |
| Setup, shift mode | slack >= 0 | +361.9 ps (SS) | sign-off slack |
| Hold, both modes | slack >= 0 | +6.7 ps (FF), +14.1 ps (TT), +26.5 ps (SS) | sign-off slack |
| Compute-clock insertion delay, SS with OCV | at most 350 ps | 239.8 ps at SRAM 2's clock pin, registers 199.6 ps on average | `make insertion-delay-routed` |
| Clock skew and port-register skew | sign-off's bounds | 26.6 ps, 14.5 ps; ungated branch 3.7 ps from the mean | sign-off clocks, insertion script |
| SLVT share | at most 32% of cells | 10.9% (5,688 of 51,990) | `make slvt-share` |
| Idle standard-cell power, SS | at most 15% of full load | 6.6% (1.35 of 20.36 mW) | `make idle-ratio` |
| Static IR drop | at most 2% per rail | 1.12% (7.8 mV) | sign-off ir |
| Liberty models SS, TT, FF | every port arc within 5 ps | 15, 7 and 6 arcs beyond 5 ps; worst 191 ps on `rst_n` at SS (open) | `make check-liberty` |
| Stacked pair | north pins meet south twins, straps repeat | 28 of 28 pins, 19 M9 and 36 M8 straps across the seam; packet margin 3.28 ns at SS | `make check-stack` |
| Throughput | 5,000 decisions per 1,000 cycles | 5,000 | sign-off bench, workload run |
| Packet forwarding latency | at most 3 management cycles | 2 | sign-off bench, workload run |
| Cell count | planned about 50,000, corrected to the count | 46,167 synthesized (NEAR_TAPS = 48), 51,990 placed | sign-off size, r02 |
| Utilization | 54% at the floorplan | 54.0% at the floorplan, 56.9% routed | `make utilization` |
| Power, workload | | 48.1 mW (30.9 mW in the SRAMs) | sign-off power |
| Coverage | 90% of lines and branches | 98.2% lines, 96.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, a7333f3 |
| Scan | eight chains, none across domains | 1046 (six), 1047, 270 flops, each flushed | `make scan-shift` |
| Four-state run | no unknown control output after reset | none, on RTL, synthesized and routed netlists | `make xcheck` |

The run records in `runs/` give the paths, causes and fixes behind each
figure, with excerpts of the sign-off report. Flat timing across a
hierarchy does not apply: the macro is one flat level with no hardened
partition.

A picture of two copies stepped vertically, with their M9 straps running on
across the seam, is in `doc/stacked_pair.png`.

## What is closed and what is open

Closed: the specification with its model and vectors, the full RTL (frozen
at eef5c8f), the self-checking testbench, the constraints of both modes,
synthesis, scan, the floorplan, the power grid, the clock tree, routing,
fill and GDS, the whole sign-off in both modes, and the project's own checks
of insertion delay, SLVT share, utilization, idle power, the stacked pair,
the scan shift through all eight chains and the four-state run.

Open: the Liberty models' port arcs (`signoff/pending`). The reset pins are
bounded inside the macro by a maximum delay that ignores clock latency,
which no Liberty setup arc expresses, and the packet inputs differ by 5 to
13 ps between the router's timer, which writes the models, and the sign-off
timer. Three mutants survive and are shown to be unobservable in
`doc/verification.rst`.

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

Sign-off is configured in `signoff/portia_blw.toml`, which includes the
specification's limits in `signoff/portia_blw.limits.toml`. Short excerpts
of the sign-off report are in `runs/`.

## Documents

- `doc/specification.rst`: behaviour, number formats and cycle relations
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/plan.rst`: clocks, budgets, memories, floorplan, grid, clock tree and scan
- `doc/verification.rst`: the model, the vector files, the runs and the surviving mutants
- `doc/design_review.rst`: review findings with the test or run for each
