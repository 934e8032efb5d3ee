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

The picture is the routed macro of release 1.2 (run r32): the datapath
cluster in the west half, the SRAM rows along the north and south edges of
the east half, the far-tail lanes between the rows, and the clock tree in
colour.

**Release 1.2.** Release 1.2 is release 1.1's function laid out anew in
release 1.1's slot, to recover the area and power that its 3,741 hold cells,
its clock tree and its leakage took. The pins, pin order, outline and upper
grid are release 1.1's. What changed:

- the SRAM clock pins are set about 57 ps ahead of the registers, so their
  inputs meet the SRAM's 50 ps hold time without hold cells,
- the scan chains are ordered again once the clock tree is built, so that
  their links join flops of one leaf net,
- each repair stage pads only the endpoints that miss a margin measured
  against sign-off for that stage,
- every clock net has a BUFx4 root buffer,
- after routing, cells with slack to spare move to a higher threshold
  voltage.

Run r32 built commit a6aeed7 in a clean clone
with an empty build folder: `make signoff SIGNOFF_ARGS=--record` rebuilt
release 1.0 and the 1.1 ECO with their recorded figures (SIGNOFF PASS for
both), then release 1.2, whose sign-off gives SIGNOFF OPEN: every check
passes but the goal of 47.0 mW of workload power at TT, which stays listed
in `signoff/pending` at 47.39 mW. Release 1.2 is therefore not signed off,
and `--release` is not claimed for it. Every check of the project's own
passes on all three databases. In r32 the scan-link check of release 1.2
stopped on a missing placed DEF, which a build to GDS does not write. The
check target now places the layout first, and at commit 90cf8a3 `make
rel12-checks` passed every check on r32's database. The records are `runs/r23_r28_rel12_trials.rst`,
`runs/r29_r31_rel12_recovery.rst` and `runs/r32_release_1_2.rst`.

**Releases 1.0 and 1.1 stay buildable.** Release 1.2 runs the flow of
release 1.0 on the patched netlist in its own folder, `build/rel12`, with
the settings of `flow/config_rel12.mk` and `mk/rel12.mk`. Its changes to
shared scripts are options that releases 1.0 and 1.1 leave at their
defaults, and the rebuilt 1.0 and 1.1 final DEF files are byte for byte
those of run r22. `make final` and `make eco1-final` build releases 1.0 and
1.1 alone, `make rel12-final` builds release 1.2 from the kept 1.1 synthesis,
and `make signoff` builds all three in turn.

## Targets

All figures are from run r32 on release 1.2's final database, unless the
row names another run. Release 1.1's figures are in `runs/r22_release_1_1.rst`
and release 1.0's in `runs/r15_release.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, functional mode | slack >= 0 at SS, TT, FF | +24.2 ps (SS), +211.8 ps (TT), +271.4 ps (FF) | sign-off slack |
| Setup, shift mode | slack >= 0 | +302.3 ps (SS) | sign-off slack |
| Hold, both modes | slack >= 0 | +6.9 ps (FF), +16.1 ps (TT), +31.8 ps (SS) | sign-off slack |
| Setup goal of release 1.2 | at least +20 ps at SS | +24.2 ps | sign-off goals |
| Placed setup (1.0 flow), functional mode, SS | within 5% of 888 ps (WNS >= -44 ps) | +37.3 ps (1.0), +36.5 ps (1.2), TNS 0 | placed timing, `bash .ci/run` |
| Outline | die area at most 19,237 um2 | 197.91 by 97.2 um, 19,236.9 um2, pins, pin order and upper grid as release 1.1 | sign-off goals, frozen |
| Compute-clock insertion delay, SS with OCV | at most 350 ps | 287.3 ps at a register, registers 255.0 ps on average, SRAM clock pins 194.7 to 198.4 ps | `make rel12-checks` (insertion) |
| SRAM clock lead, SS | 40 to 100 ps ahead of the register mean | 56.6 to 60.3 ps | `make rel12-checks` (sram-lead) |
| Port-register skew and clock slew | sign-off's bounds | 9.9 ps at SS (bound 44.4 ps); slew 25.4 ps at TT (bound 60 ps) | sign-off clocks |
| SLVT share | at most 32% of cells | 4.7% (2,343 of 49,375); LVT 23.1%, RVT 72.2% | `make rel12-checks` (slvt-share, area) |
| Idle standard-cell power, SS | at most 15% of full load | 4.3% (0.82 of 18.88 mW) | `make rel12-checks` (idle-ratio) |
| Standard cells at SS, release 1.2 | full load at most 19.1 mW, idle at most 0.90 mW | 18.88 mW, 0.82 mW | `make rel12-checks` (idle-ratio) |
| Hold cells, release 1.2 | at most 935 | 144 | `make rel12-checks` (hold-cells) |
| Standard-cell area, release 1.2 | at most 7,570 um2 | 7,429.4 um2 | sign-off goals |
| Workload power, release 1.2 | at most 47.0 mW at TT | 47.39 mW, missed, listed in `signoff/pending`; an estimate (typical-only SRAM view) | sign-off goals, power |
| Static IR drop | at most 2% per rail | 1.11% (7.8 mV) | sign-off ir |
| Liberty models SS, TT, FF | every port arc within 5 ps | 636 of 636 arcs compared at each corner, none beyond 5 ps; worst 0.67 ps (SS) | `make rel12-checks` (check-liberty) |
| Stacked pair | north pins meet south twins, straps repeat | 28 of 28 pins, 19 M9 straps across the seam, M8 pitch kept | `make rel12-checks` (check-stack) |
| Hand-off trial | views usable as delivered | a column of four: 84 of 84 joins timed in both modes at each corner, worst hold 61.6 ps (FF); 163 of 163 pins agree; both SDC files load with no warning | `make rel12-checks` (handoff-trial) |
| Throughput | 5,000 decisions per 1,000 cycles | 5,000 | sign-off bench, workload run |
| Packet forwarding latency | at most 3 management cycles | 2 | sign-off bench, workload run |
| Cell count | planned about 50,000 | 46,116 synthesized from the patched RTL, 49,375 routed | sign-off size, placement |
| Utilization | 54% at the floorplan | 55.5% routed (55.9% with taps), outline as released | `make rel12-checks` (utilization) |
| Coverage | 90% of lines and branches | 98.97% lines, 97.41% branches | sign-off coverage |
| Mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | sign-off mutants |
| Scan | eight chains, none across domains; compute chains within one flop | 1,048 (three), 1,049 (four), 270 flops, each flushed; 6,752 links on one leaf net, 289 crossings within 4 ps, 561 beyond | `make rel12-checks` (scan-shift, scan-links) |
| Four-state run | no unknown control output after reset | none, on the patched RTL, its synthesis and the routed netlist | `make rel12-checks` (xcheck) |
| Equivalence | netlists equal to the patched RTL | placed netlist proved (CI); final netlist against synthesis and RTL (sign-off equiv, rtl) | `make rel12-equivalence`, sign-off |
| Own checks seen to fail | each check fails on a damaged input | release 1.2's six faults caught in run r33 (with `--release`); releases 1.0 and 1.1 as in r22 | sign-off faults with `--release` |

Release 1.1 against release 1.2:

| Figure | Release 1.1 (r22) | Release 1.2 (r32) |
|---|---|---|
| Routed cells | 52,575 | 49,375 |
| Standard-cell area | 7,722.6 um2 | 7,429.4 um2 |
| Hold cells | 3,741 | 144 |
| on scan links | 2,116 | 84 |
| on SRAM inputs | 1,481 | 6 |
| register to register and ports | 144 | 54 |
| Clock-tree buffers and gates | 878 | 1,113 |
| SLVT, LVT, RVT share of cells | 8.5%, 39.7%, 51.8% | 4.7%, 23.1%, 72.2% |
| Workload power at TT | 48.06 mW (standard cells 17.18) | 47.39 mW (standard cells 16.51) |
| Clock power at TT | 4.07 mW | 3.92 mW |
| Standard cells at SS, full load and idle | 20.10 and 1.22 mW | 18.88 and 0.82 mW |
| Setup at SS, hold at FF | +27.4 ps, +9.3 ps | +24.2 ps, +6.9 ps |
| Register clock mean at SS and FF | 204.4 and 133.4 ps | 257.8 and 163.2 ps |
| Largest insertion delay, SS | 243.7 ps (an SRAM pin) | 287.3 ps (a register) |

A picture of two copies stepped vertically, with their M9 straps running on
across the seam, is in `doc/stacked_pair.png` (release 1.0; releases 1.1 and
1.2 keep its pins and straps, as their stacked-pair checks show).

## What is closed and what is open

Closed: releases 1.0 and 1.1 as before, and release 1.2: the breakdown of
release 1.1's hold cells, area and power by class, and of each repair
stage's hold estimate against sign-off, in the plan; the review of the
request and of the plan; the SRAM clock lead, the re-stitch of the scan
chains after the tree, the stage margins, the clock tree's root buffers,
the scan enable tree and the threshold-voltage stage; release 1.2's
sign-off configuration with its frozen slot and goals; its own checks (hold
cells, scan links, SRAM lead, power at SS), each with a fault; and its
hand-off views.

Open:

- The goal of 47.0 mW of workload power at TT is missed at 47.39 mW, after
  the attempts of runs r24 to r31 (`runs/r29_r31_rel12_recovery.rst`). The
  standard cells take 16.51 mW (release 1.1: 17.18 mW), most of it the
  internal and switching power of 7,610 flops and their clock tree, which
  the netlist's clock gating sets. Downsizing cells with slack to spare was
  not tried; its estimate is 0.1 to 0.2 mW.
- Release 1.2's register clock arrives about 53 ps later at SS than release
  1.1's (257.8 against 204.4 ps), so a chip tree balanced for release 1.1
  must be balanced again from release 1.2's views (`doc/integration.rst`). Release 1.0's tree settings
  lost the SRAM clock lead (run r27).
- The faults of release 1.2's own checks are planted only by a run with
  `--release`, which fails while the power goal is missed. Run r33 planted
  them on r32's database in the working tree (six of six caught), not in a
  clean clone.
- The designers' review of the 1.2 plan was read after the clock-tree
  trials r23 to r26, not before the first layout run.
- On release 1.2's own database the global-route stage's hold estimate is
  optimistic by up to 13.34 ps against sign-off, above the 8 ps margin taken
  from release 1.1 (`runs/r32_release_1_2.rst`). The routed ECO and sign-off
  hold of +6.9 ps at FF cover it here, but the margins of a later layout
  should come from the release 1.2 comparison.
- The crossings beyond the re-stitch's bound are bounded at 600 by the
  project's own check, a figure taken from run r26 rather than derived.
- Three mutants survive the bench, the same three as in release 1.0. Each is
  shown to be unobservable at the ports in `doc/verification.rst`, and one
  marks a place where the specification accepts either of two snapshots.
- Estimates: the kit's SRAM has a typical view only, derated by 10% each way
  at every corner, so slacks on SRAM paths, the SRAM power, the workload
  power and the IR drop are estimates.
- Sign-off's notes: equivalence is compared with `scan_en` low only and
  leaves the scan outputs out; 1,330 of 23,494 compare points of the RTL check rest
  on 20,000 random cycles; the DRC deck ran on 40 of the die's 200 windows.
- The count's wrap is shown by a unit bench of the module that holds it, not
  by the sign-off bench, which may not reach inside the design.
- The models' clock-to-output tables leave the on-chip-variation derate to
  the top (`doc/integration.rst`).

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, vector check, sign-off's lock, design, bench, coverage and mutant checks of the released and the patched design, the layouts of release 1.0 and 1.2 to placement with their equivalence, early sign-off runs and floorplan checks |
| `make signoff` | release 1.0 from the RTL to GDS, its whole sign-off and own checks, the release 1.1 ECO on that database, and release 1.2 in its own folder, each with its whole sign-off and own checks |
| `make rel12-final`, `make rel12-checks` | release 1.2 from the patched synthesis to GDS, and the project's own checks on it |
| `make rel12-baseline` | release 1.1's hold cells by stage and class, area and power by class, as the plan gives them |
| `make rel12-baseline-agreement` | each repair stage's hold estimate at FF on release 1.1 against sign-off's, endpoint by endpoint, as the plan gives it |
| `make eco1-sources`, `make eco1-bench` | the patched copy of the RTL, bench and model with its vectors, and sign-off's function checks of release 1.1 |
| `make eco1-final`, `make eco1-checks` | the ECO on the 1.0 database to GDS, and the project's own checks on it |
| `make handoff` | GDS, LEF, the three Liberty models, pin order, netlist, SPEF and SDC of release 1.0 in `build/handoff`, of release 1.1 in `build/eco1/handoff` and of release 1.2 in `build/rel12/handoff`, with checksums |
| `make handoff-trial` | the hand-off as a chip team takes it: a column of four copies timed from the views, pins and SDC |
| `make vectors` | regenerates `tests/cases/*/` from the scenarios and the model |
| `make synth`, `make place`, `make final` | synthesis, the layout to placement, and to GDS through the routed ECO |
| `make equivalence` | equivalence of the synthesized and placed netlists with the RTL |
| `make checks`, `make check-liberty`, `make check-stack` | the project's own checks |

Synthesis, the layout stages and the views restart when the content of a
committed input changes, not its date, so a fresh checkout beside a kept
`build/` folder redoes only what changed. Sign-off is configured in
`signoff/portia_blw.toml` for release 1.0, `signoff/portia_blw_eco1.toml`
for the release 1.1 ECO and `signoff/portia_blw_rel12.toml` for release 1.2,
which all include the specification's limits in
`signoff/portia_blw.limits.toml`. Short excerpts
of the sign-off report are in `runs/`.

## Documents

- `doc/specification.rst`: behaviour, number formats and cycle relations
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/plan.rst`: clocks, budgets, memories, floorplan, grid, clock tree and scan
- `doc/verification.rst`: the model, the vector files, the runs and the surviving mutants
- `doc/design_review.rst`: review findings with the test or run for each
- `doc/integration.rst`: hand-off views, stacking, clocks, resets, test and power for the chip
