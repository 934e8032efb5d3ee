# Portia-BLW

Portia-BLW is the baseline wander canceller and slicer of one 10GBASE-T1
receiver port. Each cycle of a 1.125 GHz compute clock it takes five
equalized 10-bit PAM4 samples, subtracts a wander estimate formed from past
decisions by a 48-tap near tail in flops and a 2,048-tap far tail in SRAM,
slices the five symbols with a one-tap loop-unrolled DFE, and sends five
decisions and five 8-bit errors east. A 16-bit packet stream on a 250 MHz
management clock carries configuration and status and passes from north to
south, so four macros stack in a column. The macro is hardened flat on
ASAP7 with eight fakeram7_128x64 SRAMs. It exists in two slots. The
released slot of 197.91 by 97.2 um is served by release 1.1, and the narrow
slot, at most 150 um wide, by release 1.3, a derivative with release 1.1's
function in an outline of 148.122 by 129.6 um. Release 1.1's function is
release 1.0's with two changes made as an ECO: a status register that
counts estimate clips, and the domain bridge's repair, so that a status read
caught by a compute reset ends OK only with the snapshot captured for it.

![Routed layout](doc/layout.png)

The routed macro of release 1.3 (run r42, commit c96e3de).

## Releases and slots

| Release | Slot | What it is | Sign-off | Run |
|---|---|---|---|---|
| 1.0 | released | the RTL as frozen and the base of the ECOs, whose database `make` rebuilds and the ECO reads; not handed off, because its domain bridge can answer a status read caught by a compute reset OK with 0 | SIGNOFF PASS, kept as the check of the ECOs' base | r15, rebuilt unchanged in r22, r32, r36, r40 and r42 |
| 1.1 | released | the ECO on release 1.0's routed database: the clip counter and the domain bridge's repair; handed off | SIGNOFF PASS, and PASS with `--release`, which plants its four faults | r42; `--release` in r41 on a database byte for byte r42's |
| 1.2 | released | release 1.1's netlist laid out anew, an open candidate until it was withdrawn in r40 | not signed off: SIGNOFF OPEN on workload power (47.38 mW against 47.0 mW); its compute scan chains differ by three flops, where the specification allows one, and its SRAM clock lead is under its bound | r32; laid out with the repair in r39 and r40 |
| 1.3 | narrow | release 1.1's netlist laid out anew in a 148.122 by 129.6 um outline, with an SRAM clock tree of its own; handed off | SIGNOFF PASS, every own check passed, and PASS with `--release`, which plants its eight faults | r42; `--release` in r41 on a database byte for byte r42's |

The released slot is served by release 1.1 and the narrow slot by release
1.3, and `make handoff` writes the views of these two. What each release
changed, and the runs and commits that built it, are
given in [Release history](doc/releases.rst).

## Targets

Every target of the specification is in each slot's table, with the checks
that the macro's integration depends on. Each figure names its run. Run r42
built releases 1.0, 1.1 and 1.3 from a clean clone of commit c96e3de with
`make signoff SIGNOFF_ARGS=--record`, and the working-tree runs r41 gave the
same final DEF files byte for byte. The figures are in the record r41 and
r42: release 1.3's SRAM clock and scan links. Later commits change no input
of the three releases.

### Released slot: release 1.1

| Target | Limit or goal | Measured | Run | Checked by |
|---|---|---|---|---|
| Setup, both modes | slack >= 0 at SS, TT, FF | functional mode +27.4 ps SS, +264.2 ps TT, +325.9 ps FF, shift mode +313.4 ps SS | r42 | sign-off slack |
| Hold, both modes | slack >= 0 | +10.3 ps FF, +18.1 ps TT, +32.8 ps SS | r42 | sign-off slack |
| Compute-clock insertion delay, SS with OCV | at most 350 ps | 203.0 ps mean at the registers, 243.8 ps at most (an SRAM clock pin) | r42 | `make eco1-checks` (insertion) |
| SLVT share of cells | at most 32% | 8.5%, 4,449 of 52,579, with LVT 39.7% and RVT 51.8% | r42 | `make eco1-checks` (slvt-share), `make rel12-baseline` (area by class) |
| Standard-cell idle power, SS | at most 15% of full load | 6.1%, 1.22 of 20.10 mW | r42 | `make eco1-checks` (idle-ratio) |
| Static IR drop | at most 2% per rail | 1.12% (7.8 mV) | r42 | sign-off ir |
| Liberty models at SS, TT and FF | every port arc within 5 ps of the routed macro | 636 of 636 arcs at each corner, worst 0.70 ps SS, 0.33 ps TT, 0.25 ps FF | r42 | `make eco1-checks` (check-liberty) |
| Stacked pair and column of four | north pins meet their south twins, straps run on, joined paths meet setup and hold | 28 of 28 pins, 19 of 19 M9 straps, M8 pitch kept; in a column of four, 84 of 84 joined paths timed at each corner in both modes, worst hold 79.1 ps FF | r42 | `make eco1-checks` (check-stack, handoff-trial) |
| Scan chains | eight, none across domains, compute chains within one flop of each other | 1,049, 1,048, 1,048, 1,049, 1,049, 1,048 and 1,049 flops on `clk`, 270 on `mgmt_clk`, each flushed | r42 | `make eco1-checks` (scan-shift) |
| Standard cells | about 50,000 planned, corrected to the count at 48 near-tail taps (run r02) | 52,579 routed, 46,232 synthesized | r42 | sign-off size, `make rel12-baseline` (area by class) |
| Outline | die area at most 19,237 um2 | 197.91 by 97.2 um, 19,236.9 um2, release 1.0's | r42 | sign-off goals, frozen |
| ECO | cells added at most 480, none moved | 203 added, 70 removed, 0 moved | r42 | sign-off goals, frozen |
| Throughput, packet latency | 5,000 decisions per 1,000 cycles, at most 3 management cycles | 5,000, 2 | r42 | sign-off bench |

Release 1.1 has no goal of its own for area or power: it has 7,722.7 um2
of standard cells and 48.06 mW of workload power at TT, an estimate with
30.88 mW in the SRAMs (r42), and 3,742 hold cells (r40, on the final DEF
that r42 rebuilt byte for byte). Release 1.2 was laid out to
recover these and has been withdrawn (Release history, section Release 1.2).

### Narrow slot: release 1.3

| Target | Limit or goal | Measured | Run | Checked by |
|---|---|---|---|---|
| Setup, both modes | slack >= 0 at SS, TT, FF; goal 20 ps | functional mode +23.6 ps SS, +265.7 ps TT, +353.5 ps FF, shift mode +312.6 ps SS | r42 | sign-off slack, goals |
| Hold, both modes | slack >= 0 | +12.6 ps FF, +21.7 ps TT, +35.6 ps SS | r42 | sign-off slack |
| Compute-clock insertion delay, SS with OCV | at most 350 ps | 220.4 ps mean at the registers, 247.0 ps at most (a register); SRAM clock pins 65.9 to 71.4 ps ahead of the register mean, within the check's 40 to 100 ps | r42 | `make narrow-checks` (insertion, sram-lead) |
| SLVT share of cells | at most 32% | 4.2%, 2,065 of 49,410, with LVT 22.1% and RVT 73.7% | r42 | `make narrow-checks` (slvt-share, area-classes) |
| Standard-cell idle power, SS | at most 15% of full load | 4.3%, 0.81 of 19.00 mW | r42 | `make narrow-checks` (idle-ratio) |
| Standard cells at SS, full load and idle | at most 19.1 and 0.90 mW | 19.00 and 0.81 mW | r42 | `make narrow-checks` (idle-ratio) |
| Static IR drop | at most 2% per rail | 1.09% (7.6 mV) | r42 | sign-off ir |
| Liberty models at SS, TT and FF | every port arc within 5 ps of the routed macro | 636 of 636 arcs at each corner, worst 0.70 ps SS, 0.40 ps TT, 0.48 ps FF | r42 | `make narrow-checks` (check-liberty) |
| Stacked pair and column of four | north pins meet their south twins, straps run on, joined paths meet setup and hold | 28 of 28 pins, 15 of 15 M9 straps, M8 pitch kept; in a column of four, 84 of 84 joined paths timed at each corner in both modes, worst hold 72.4 ps FF | r42 | `make narrow-checks` (check-stack, handoff-trial) |
| Scan chains | eight, none across domains, compute chains within one flop of each other | 1,048, 1,049, 1,048, 1,049, 1,048, 1,049 and 1,049 flops on `clk`, 270 on `mgmt_clk`, each flushed; 520 links cross clock branches by more than 4 ps, within the check's bound of 600 | r42 | `make narrow-checks` (scan-shift, scan-links) |
| Standard cells | about 50,000 planned, corrected to the count at 48 near-tail taps (run r02) | 49,410 routed, 46,232 synthesized | r42 | sign-off size, `make narrow-checks` (area-classes) |
| Outline | at most 150 um wide, whole M8 pitches high, die area at most 19,237 um2 | 148.122 by 129.6 um (24 pitches), 19,196.6 um2 | r42 | `make narrow-check-floorplan`, sign-off goals |
| Hold cells | at most 935 | 421 | r42 | `make narrow-checks` (hold-cells) |
| Standard-cell area | at most 7,570 um2 | 7,451.5 um2 | r42 | sign-off goals |
| Workload power at TT | at most 47.6 mW | 47.48 mW, an estimate | r42 | sign-off goals, power |
| Throughput, packet latency | 5,000 decisions per 1,000 cycles, at most 3 management cycles | 5,000, 2 | r42 | sign-off bench |

## What is open

- Release 1.3 keeps little in hand: its standard cells draw 19.00 mW at SS
  under full load, 0.10 mW under the 19.1 mW bound, its workload power is
  0.12 mW under its 47.6 mW goal, and its setup slack at SS is 3.6 ps above
  its 20 ps goal (r42). Its SRAM clock tree of ten BUFx12f and one BUFx8
  took about 0.07 mW of the workload power's margin.
- The second case of the domain bridge's fault, a read that takes an
  acknowledge cleared by the reset as its answer, cannot be shown in a
  simulation without delays; the repair removes it by construction
  (verification, section Domain bridge under a compute reset).
- Release 1.2 was withdrawn; its records stay, and its power row stays in
  `signoff/pending` for its configuration, which `make signoff` no longer
  runs.
- The surviving mutants and sign-off's notes are listed in the
  verification document and Release history.

## Build

| Command | What it does |
|---|---|
| `make bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make place`, `make final` | release 1.0 to placement, and to GDS through the routed ECO |
| `make eco1-final`, `make eco1-checks` | release 1.1, the ECO on the 1.0 database, to GDS, and its own checks |
| `make eco1-bridge-reset` | the compute reset swept across a status read, on release 1.1's sources, in the four-state simulator |
| `make narrow-place`, `make narrow-final`, `make narrow-checks` | release 1.3 to placement, to GDS, and its own checks |
| `make signoff` | releases 1.0, 1.1 and 1.3, each to GDS with its whole sign-off and own checks; 1.3 is built beside 1.0 |
| `make handoff` | the views of the delivered releases, 1.1 in `build/eco1/handoff` and 1.3 in `build/narrow/handoff`; release 1.0 is not handed off |
| `make rel12-final`, `make rel12-checks` | release 1.2, the withdrawn candidate, from the kept 1.1 synthesis to GDS, and its own checks |

`make help` lists the other targets. CI runs `bash .ci/run`, which runs
the function benches of releases 1.0 and 1.1, the compute reset swept
across a status read and the check that its case is current, places
releases 1.0 and 1.3 and runs their equivalence, early sign-off and
floorplan checks, in three groups side by side (15 steps passed in 6.4
minutes for a clean clone of commit 31b0d05 with an emptied environment, in
the record r41 and r42).

The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Yosys, Verilator, Python 3 and the machine's `signoff` command, which is the
project's sign-off. A release is signed off only by SIGNOFF PASS. Each
release has its configuration in `signoff/`, and every one includes the
specification's limits. The team's own synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are described
in [Tools](tools/README.rst).

Synthesis, the layout stages and the views restart when the content of a
committed input changes, not its date.
