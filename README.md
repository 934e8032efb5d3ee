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

The picture is the routed macro of run r15: the datapath cluster in the
west half, the SRAM rows along the north and south edges of the east half,
the far-tail lanes between the rows, and the clock tree in colour.

**Release 1.0.** The release is commit f250569 as built by run r15:
`make signoff SIGNOFF_ARGS=--record` in a clean clone with an empty build
folder gives SIGNOFF PASS (29 checks, the outline goal among them), and
every check of the project's own passes, the hand-off trial included.
`signoff run signoff/portia_blw.toml --release` on the same final database
gives the result recorded in `runs/r15_release.rst`. `signoff/pending` is
empty. Later commits change only records and documents.

## Targets

All figures are from run r15 (commit f250569) on the frozen RTL (eef5c8f)
and outline (d98aa0f), unless the row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, functional mode | slack >= 0 at SS, TT, FF | +27.4 ps (SS), +258.9 ps (TT), +297.4 ps (FF) | sign-off slack |
| Setup, shift mode | slack >= 0 | +388.6 ps (SS) | sign-off slack |
| Hold, both modes | slack >= 0 | +10.3 ps (FF), +18.1 ps (TT), +32.4 ps (SS) | sign-off slack |
| Placed setup, functional mode, SS | within 5% of 888 ps (WNS >= -44 ps) | +37.3 ps, TNS 0 (CI at f250569) | placed timing, `bash .ci/run` |
| Outline | die area at most 19,237 um2 | 197.91 by 97.2 um, 19,236.9 um2 | sign-off goals |
| Compute-clock insertion delay, SS with OCV | at most 350 ps | 243.6 ps at SRAM 3's clock pin, registers 202.7 ps on average | `make insertion-delay-routed` |
| Port-register skew and clock slew | sign-off's bounds | 12.9 ps at SS (bound 44.4 ps); slew 30.8 ps at TT (bound 60 ps) | sign-off clocks |
| SLVT share | at most 32% of cells | 8.5% (4,446 of 52,446) | `make slvt-share` |
| Idle standard-cell power, SS | at most 15% of full load | 6.1% (1.22 of 20.09 mW) | `make idle-ratio` |
| Static IR drop | at most 2% per rail | 1.12% (7.8 mV, VSS), 0.88% (6.2 mV, VDD) | sign-off ir |
| Liberty models SS, TT, FF | every port arc within 5 ps | 636 of 636 arcs compared at each corner, none beyond 5 ps; worst 0.70 ps (SS) | `make check-liberty` |
| Stacked pair | north pins meet south twins, straps repeat | 28 of 28 pins, 19 M9 straps across the seam, M8 pitch kept; packet margin 3.31 ns at SS | `make check-stack` |
| Hand-off trial | views usable as delivered | a column of four: 84 of 84 joins timed in both modes at each corner, worst hold 79.2 ps (FF); 163 of 163 pins agree; both SDC files load with no warning | `make handoff-trial` |
| Throughput | 5,000 decisions per 1,000 cycles | 5,000 | sign-off bench, workload run |
| Packet forwarding latency | at most 3 management cycles | 2 | sign-off bench, workload run |
| Cell count | planned about 50,000, corrected to the count | 46,167 synthesized (NEAR_TAPS = 48), 52,446 routed | sign-off size, r02 |
| Utilization | 54% at the floorplan | 54.0% at the floorplan, 56.9% routed (57.4% with taps) | `make utilization` |
| Power, workload | | 48.0 mW at TT, an estimate (typical-only SRAM view) | sign-off power |
| Coverage | 90% of lines and branches | 98.2% lines, 96.4% branches | sign-off coverage |
| Mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | sign-off mutants |
| Scan | eight chains, none across domains | 1046 (six), 1047, 270 flops, each flushed | `make scan-shift` |
| Four-state run | no unknown control output after reset | none, on RTL, synthesized and routed netlists | `make xcheck` |
| Own checks seen to fail | each check fails on a damaged input | 4 of 4 faults caught in a normal run; the release run plants all 14 | sign-off faults |

The routed database goes through an ECO stage before the final stage. In
r15 it repaired hold at both corners on the extracted parasitics with 886
buffers and 39 resized cells, which raised hold at FF from +8.4 ps (r13) to
+10.3 ps. The run records in `runs/` give the paths, causes and fixes behind
each figure, with excerpts of the sign-off report. Flat timing across a
hierarchy does not apply: the macro is one flat level with no hardened
partition.

A picture of two copies stepped vertically, with their M9 straps running on
across the seam, is in `doc/stacked_pair.png`.

## What is closed and what is open

Closed: the specification with its model and vectors, the full RTL (frozen
at eef5c8f), the self-checking testbench, the constraints of both modes,
synthesis, scan, the floorplan, the power grid, the clock tree, routing, the
routed ECO, fill and GDS, the whole sign-off in both modes, the timing
models, the hand-off views and their trial, and the project's own checks of
insertion delay, SLVT share, utilization, idle power, the Liberty models,
the stacked pair, the scan shift through all eight chains and the
four-state run, each seen to fail on a damaged input.

Open: nothing is pending, and no target is missed. What remains is listed
here:

- Three mutants survive the bench. Each is shown to be unobservable at the
  ports in `doc/verification.rst`, and one of them marks a place where the
  specification accepts either of two status snapshots, listed there as a
  weakness of the specification.
- Estimates: the kit's SRAM has a typical view only, derated by 10% each way
  at every corner, so slacks on SRAM paths, the SRAM power, the workload
  power and the IR drop are estimates.
- Sign-off's notes on r15: equivalence of the RTL and the netlists is
  compared with `scan_en` low only and leaves the scan outputs out; 1,332 of
  23,443 compare points of the RTL check rest on 20,000 random cycles rather
  than a proof; the DRC deck ran on 40 of the die's 200 windows.
- The bench's compute resets (16 `clk` edges mid-run, 10 at power-up) are
  shorter than the four `mgmt_clk` cycles that the interface asks of
  `rst_n`. They pass, but the rule itself is not exercised at its minimum.
- The utilization check holds the outline to 54% at the floorplan and
  reports the routed figure without a bound, and the floorplan check judges
  a placed DEF only.
- The models' clock-to-output tables leave the on-chip-variation derate to
  the top, which must derate the macro instances as its own cells
  (`doc/integration.rst`). The hand-off SDC files name the register at the
  mean clock arrival chosen at SS, up to 1.6 ps from the mean at FF.

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, vector check, sign-off's lock, design, bench, coverage and mutant checks, the layout to placement with its checks, equivalence, sign-off's early run and the floorplan check |
| `make signoff` | the layout from the RTL to GDS, the whole sign-off, and every check of the project's own |
| `make handoff` | GDS, LEF, the three Liberty models, pin order, netlist, SPEF and SDC in `build/handoff`, with checksums |
| `make handoff-trial` | the hand-off as a chip team takes it: a column of four copies timed from the views, pins and SDC |
| `make vectors` | regenerates `tests/cases/*/` from the scenarios and the model |
| `make synth`, `make place`, `make final` | synthesis, the layout to placement, and to GDS through the routed ECO |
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
