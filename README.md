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

The picture is the routed macro of release 1.1 (run r22): the datapath
cluster in the west half, the SRAM rows along the north and south edges of
the east half, the far-tail lanes between the rows, and the clock tree in
colour.

**Release 1.1.** Release 1.1 adds ESTIMATE_CLIPS, a status register at
address 0x16 that counts the frames in which the wander estimate ran into
its rails, as a functional ECO on the routed database of release 1.0. No
port changes. Run r22 built commit 3c13bee in a clean clone with an empty
build folder: `make signoff SIGNOFF_ARGS=--record` rebuilt release 1.0 and
gave SIGNOFF PASS for `portia_blw` with r15's figures, then built the ECO on
that database and gave SIGNOFF PASS for `portia_blw_eco1` (30 checks, the
frozen check and the ECO's goals among them), and every check of the
project's own passed on both databases. `signoff run
signoff/portia_blw_eco1.toml --release` on the ECO's final database gave
SIGNOFF PASS (31 checks, faults 3 of 3, record 21 of 21), as recorded in
`runs/r22_release_1_1.rst`. `signoff/pending` is empty.

**Release 1.0 stays buildable.** The 1.0 RTL, bench, vectors, model,
constraints, synthesis script and flow are unchanged, and the scan-shift
check and the idle-power rule gained options that the 1.0 runs leave at
their defaults. The ECO's RTL, bench, model and scenario
changes are patches in `eco/`, which `make eco1-sources` applies to a copy in
`build/eco1/src`, and the ECO is a stage of its own (`flow/eco1.tcl`) that
reads the 1.0 final database. `make final` and `signoff run
signoff/portia_blw.toml` still build and sign off release 1.0 alone, and
`make signoff` does both in turn.

## Targets

All figures are from run r22 on the ECO's final database, unless the row
names another run. Release 1.0's figures are in `runs/r15_release.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, functional mode | slack >= 0 at SS, TT, FF | +27.4 ps (SS), +259.2 ps (TT), +296.9 ps (FF) | sign-off slack |
| Setup, shift mode | slack >= 0 | +313.4 ps (SS) | sign-off slack |
| Hold, both modes | slack >= 0 | +9.3 ps (FF), +18.1 ps (TT), +32.3 ps (SS) | sign-off slack |
| Placed setup (1.0 flow), functional mode, SS | within 5% of 888 ps (WNS >= -44 ps) | +37.3 ps, TNS 0 (CI at 3c13bee) | placed timing, `bash .ci/run` |
| Outline | die area at most 19,237 um2 | 197.91 by 97.2 um, 19,236.9 um2, as released | sign-off goals, frozen |
| Compute-clock insertion delay, SS with OCV | at most 350 ps | 243.7 ps at SRAM 3's clock pin, registers 202.9 ps on average | `make eco1-checks` (insertion) |
| Port-register skew and clock slew | sign-off's bounds | 13.0 ps at SS (bound 44.4 ps); slew 30.9 ps at TT (bound 60 ps) | sign-off clocks |
| SLVT share | at most 32% of cells | 8.5% (4,455 of 52,575) | `make eco1-checks` (slvt-share) |
| Idle standard-cell power, SS | at most 15% of full load | 6.1% (1.22 of 20.10 mW) | `make eco1-checks` (idle-ratio) |
| Static IR drop | at most 2% per rail | 1.12% (7.8 mV, VSS) | sign-off ir |
| Liberty models SS, TT, FF | every port arc within 5 ps | 636 of 636 arcs compared at each corner, none beyond 5 ps; worst 0.70 ps (SS) | `make eco1-checks` (check-liberty) |
| Stacked pair | north pins meet south twins, straps repeat | 28 of 28 pins, 19 M9 straps across the seam, M8 pitch kept; packet margin 3.31 ns at SS | `make eco1-checks` (check-stack) |
| Hand-off trial | views usable as delivered | a column of four: 84 of 84 joins timed in both modes at each corner, worst hold 79.1 ps (FF); 163 of 163 pins agree; both SDC files load with no warning | `make eco1-checks` (handoff-trial) |
| Throughput | 5,000 decisions per 1,000 cycles | 5,000 | sign-off bench, workload run |
| Packet forwarding latency | at most 3 management cycles | 2 | sign-off bench, workload run |
| Cell count | planned about 50,000 | 46,116 synthesized from the patched RTL, 52,575 routed | sign-off size |
| Utilization | 54% at the floorplan | 57.0% routed (57.5% with taps), outline as released | `make eco1-checks` (utilization) |
| Power, workload | | 48.1 mW at TT, an estimate (typical-only SRAM view) | sign-off power |
| Coverage | 90% of lines and branches | 98.97% lines, 97.41% branches | sign-off coverage |
| Mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | sign-off mutants |
| Scan | eight chains, none across domains; compute chains within 4 flops | 1,048 (three), 1,049 (four), 270 flops, each flushed | `make eco1-checks` (eco1-scan-shift) |
| Four-state run | no unknown control output after reset | none, on the patched RTL, the resynthesized and the routed netlists | `make eco1-checks` (xcheck) |
| Own checks seen to fail | each check fails on a damaged input | the ECO's new checks: 1 of 1 in a normal run, 3 of 3 with `--release`; release 1.0's configuration: 14 of 14 with `--release` in r22 | sign-off faults |

The ECO's own figures:

| ECO figure | Bound | r22 |
|---|---|---|
| Cells added | at most 480, twice the plan's estimate of 240 | 188: 169 logic cells of the patch, 17 registers, 2 hold buffers |
| Released cells moved | 0 | 0 |
| Released cells removed | listed under the frozen table's except | 59, the swept gates of the replaced cones |
| Released cells resized | | 0 |
| Nets rerouted | | 418 |
| New registers' clock against their neighbours | within 10 ps | within 1 ps (`make eco1-clocks`) |
| Clip count through its wrap | counts modulo 2^16 | 73,566 frames, one wrap (`make eco1-clip-count`) |

The ECO changes 24 points of the released logic (the capture register's 16
data inputs, four access registers of the register file and the enables of
three of its clock gates) and adds 17 registers. The patch is computed by
function, against the released routed netlist, and reuses the released nets
that compute what the new logic needs, so the clip flag reads the estimate
register's existing saturation select. The records in `runs/` give the
paths, causes and fixes behind each figure, the six ECO runs before the
release among them (`runs/r16_r21_eco1.rst`), and the breakdown of the 886
hold buffers of release 1.0's routed ECO stage by endpoint and path. Flat
timing across a hierarchy does not apply: the macro is one flat level.

A picture of two copies stepped vertically, with their M9 straps running on
across the seam, is in `doc/stacked_pair.png` (release 1.0; the ECO changes
neither pins nor straps).

## What is closed and what is open

Closed: release 1.0 as before (specification, model, RTL, bench, both modes'
constraints, synthesis, scan, floorplan, grid, clock tree, routing, routed
ECO, GDS, sign-off, models, hand-off and their checks), and release 1.1: the
review of the request and of the change, the RTL, model, bench and scenario
patches, the ECO stage on the released database, its sign-off with a frozen
table and goals, the 1.1 hand-off views, and the project's own checks on the
ECO database, with the three new ones (clocks of the new registers, chain
balance, the count's wrap) each seen to fail on a damaged input.

Open: nothing is pending, and no target is missed. What remains is listed
here:

- Three mutants survive the bench, the same three as in release 1.0. Each is
  shown to be unobservable at the ports in `doc/verification.rst`, and one
  marks a place where the specification accepts either of two snapshots.
- Estimates: the kit's SRAM has a typical view only, derated by 10% each way
  at every corner, so slacks on SRAM paths, the SRAM power, the workload
  power and the IR drop are estimates.
- Sign-off's notes on r22: equivalence is compared with `scan_en` low only
  and leaves the scan outputs out; 1,337 of 23,494 compare points of the RTL
  check rest on 20,000 random cycles; the DRC deck ran on 40 of the die's 200
  windows.
- Hold at FF is +9.3 ps on the ECO database against +10.3 ps in release 1.0,
  set by a new scan link, and shift-mode setup fell from +388.6 to +313.4 ps
  on the new links. Both stay positive; neither is a target of its own.
- The 886 hold buffers of release 1.0's routed ECO stage are mostly padding
  of endpoints that met the margin (`runs/r16_r21_eco1.rst`). Release 1.0
  stays as built; the 1.1 ECO stage repairs only missing endpoints.
- The count's wrap is shown by a unit bench of the module that holds it, not
  by the sign-off bench, which may not reach inside the design.
- The utilization check reports the routed figure without a bound, and the
  floorplan check judges the placed 1.0 DEF only; the ECO has no placed DEF.
- The models' clock-to-output tables leave the on-chip-variation derate to
  the top (`doc/integration.rst`).

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, vector check, sign-off's lock, design, bench, coverage and mutant checks of both releases, the layout to placement with its checks, equivalence, sign-off's early run and the floorplan check |
| `make signoff` | release 1.0 from the RTL to GDS, its whole sign-off and own checks, then the release 1.1 ECO on that database, its whole sign-off and own checks |
| `make eco1-sources`, `make eco1-bench` | the patched copy of the RTL, bench and model with its vectors, and sign-off's function checks of release 1.1 |
| `make eco1-final`, `make eco1-checks` | the ECO on the 1.0 database to GDS, and the project's own checks on it |
| `make handoff` | GDS, LEF, the three Liberty models, pin order, netlist, SPEF and SDC of release 1.0 in `build/handoff` and of release 1.1 in `build/eco1/handoff`, with checksums |
| `make handoff-trial` | the hand-off as a chip team takes it: a column of four copies timed from the views, pins and SDC |
| `make vectors` | regenerates `tests/cases/*/` from the scenarios and the model |
| `make synth`, `make place`, `make final` | synthesis, the layout to placement, and to GDS through the routed ECO |
| `make equivalence` | equivalence of the synthesized and placed netlists with the RTL |
| `make checks`, `make check-liberty`, `make check-stack` | the project's own checks |

Synthesis, the layout stages and the views restart when the content of a
committed input changes, not its date, so a fresh checkout beside a kept
`build/` folder redoes only what changed. Sign-off is configured in `signoff/portia_blw.toml` for release 1.0 and
`signoff/portia_blw_eco1.toml` for the release 1.1 ECO, which both include
the specification's limits in `signoff/portia_blw.limits.toml`. Short excerpts
of the sign-off report are in `runs/`.

## Documents

- `doc/specification.rst`: behaviour, number formats and cycle relations
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/plan.rst`: clocks, budgets, memories, floorplan, grid, clock tree and scan
- `doc/verification.rst`: the model, the vector files, the runs and the surviving mutants
- `doc/design_review.rst`: review findings with the test or run for each
- `doc/integration.rst`: hand-off views, stacking, clocks, resets, test and power for the chip
