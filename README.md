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
released slot of 197.91 by 97.2 um is served by release 1.1, which is
signed off, and release 1.2, laid out anew for it, is an open candidate.
The narrow slot, at most 150 um wide, is served by release 1.3, a
derivative with release 1.1's function in an outline of 148.122 by 129.6
um.

![Routed layout](doc/layout.png)

The routed macro of release 1.3 (run r36, commit 3b3cdd0).

## Releases and slots

| Release | Slot | What it is | Sign-off | Run |
|---|---|---|---|---|
| 1.0 | released | the RTL as frozen | SIGNOFF PASS | r15, rebuilt in r22, r32 and r36 |
| 1.1 | released | the ECO on release 1.0's routed database | SIGNOFF PASS | r22, rebuilt in r32 and r36 |
| 1.2 | released | release 1.1's netlist laid out anew | SIGNOFF OPEN: workload power 47.39 mW against the goal of 47.0 mW, listed in `signoff/pending` | r32, rebuilt in r36; its faults planted in a clean clone in r37 |
| 1.3 | narrow | release 1.1's netlist laid out anew in a 148.122 by 129.6 um outline | SIGNOFF PASS, and PASS with `--release`, which plants its eight faults | r36 and r37 |

The released slot is served by release 1.1 as signed off, and release 1.2
is an open candidate for it. The narrow slot is served by release 1.3. What
each release changed, and the runs and commits that built it, are given in
[Release history](doc/releases.rst).

## Targets

Every target of the specification is in each slot's table, with the checks
that the macro's integration depends on. Each figure names its run. Commits
after 3b3cdd0 change records, documents and CI only (`git diff --stat
3b3cdd0` lists `.ci/run`, `README.md`, `doc/` and `runs/`), so the figures
hold for the commit of this README.

### Released slot

Release 1.2's figures, with release 1.1's in parentheses where release 1.2
changed them. Run r32 built release 1.2 from a clean clone of commit
a6aeed7, and run r22 built release 1.1 from a clean clone of commit 3c13bee.
Run r36 rebuilt releases 1.0 to 1.2 from a clean clone of commit 3b3cdd0
with their recorded sign-off figures unchanged, and the rows that name r36
take their figures from its reports. r32's figures are in the records
r32: release 1.2 and r34 to r37 (section Release 1.2 against release 1.3),
release 1.1's in r22: release 1.1 and r29 to r31, and r36's in r34 to r37.

| Target | Limit or goal | Measured | Run | Checked by |
|---|---|---|---|---|
| Setup, both modes | slack >= 0 at SS, TT, FF; release 1.2's goal 20 ps | functional mode +24.2 ps SS (1.1: +27.4 ps), +211.8 ps TT, +271.4 ps FF, shift mode +302.3 ps SS | r32 (r22) | sign-off slack, goals |
| Hold, both modes | slack >= 0 | +6.9 ps FF (1.1: +9.3 ps), +16.1 ps TT, +31.8 ps SS | r32 (r22) | sign-off slack |
| Compute-clock insertion delay, SS with OCV | at most 350 ps | 287.3 ps (1.1: 243.7 ps) | r32 (r22) | `make rel12-checks` (insertion) |
| SLVT share of cells | at most 32% | 4.7%, 2,343 of 49,375, with LVT 23.1% and RVT 72.2% (1.1: 8.5%, 4,455 of 52,575, LVT 39.7%, RVT 51.8%) | r32 (r22) | `make rel12-checks` (slvt-share) |
| Standard-cell idle power, SS | at most 15% of full load | 4.3%, 0.82 of 18.88 mW (1.1: 6.1%, 1.22 of 20.10 mW) | r32 (r22) | `make rel12-checks` (idle-ratio) |
| Standard cells at SS, full load and idle | at most 19.1 and 0.90 mW | 18.88 and 0.82 mW | r32 | `make rel12-checks` (idle-ratio) |
| Static IR drop | at most 2% per rail | 1.11% (7.8 mV) | r32 | sign-off ir |
| Liberty models at SS, TT and FF | every port arc within 5 ps of the routed macro | 636 of 636 arcs at each corner, worst 0.67 ps SS, 0.47 ps TT, 0.40 ps FF (1.1: 0.70, 0.33, 0.25 ps) | r36 (r36) | `make rel12-checks` (check-liberty) |
| Stacked pair and column of four | north pins meet their south twins, straps run on, joined paths meet setup and hold | 28 of 28 pins, 19 of 19 M9 straps, M8 pitch kept; in a column of four, 84 of 84 joined paths timed at each corner in both modes, worst hold 61.6 ps FF (1.1: 79.1 ps) | r36 (r36) | `make rel12-checks` (check-stack, handoff-trial) |
| Scan chains | eight, none across domains, compute chains within one flop of each other | 1,048, 1,049, 1,048, 1,049, 1,048, 1,049 and 1,049 flops on `clk`, 270 on `mgmt_clk`, each flushed; other flops and order than release 1.1's | r32 | `make rel12-checks` (scan-shift, scan-links) |
| Standard cells | about 50,000 planned, corrected to the count at 48 near-tail taps (run r02) | 49,375 routed, 46,116 synthesized (1.1: 52,575 routed) | r32 (r22) | sign-off size, `make rel12-checks` (area-classes) |
| Outline | die area at most 19,237 um2 | 197.91 by 97.2 um, 19,236.9 um2 | r32 | sign-off goals, frozen |
| Hold cells | at most 935 | 144 (1.1: 3,741) | r32 (r22) | `make rel12-checks` (hold-cells) |
| Standard-cell area | at most 7,570 um2 | 7,429.4 um2 (1.1: 7,722.6 um2) | r32 (r22) | sign-off goals |
| Workload power at TT | at most 47.0 mW | 47.39 mW, missed, an estimate (1.1: 48.06 mW) | r32 (r22) | sign-off goals, power |
| Throughput, packet latency | 5,000 decisions per 1,000 cycles, at most 3 management cycles | 5,000, 2 | r32 | sign-off bench |

The other figures of release 1.2 are in Release history, section
Release 1.2, and the per-corner hand-off figures of r36 in the record of
runs r34 to r37.

### Narrow slot

Release 1.3's figures from run r36, the release run from a clean clone of
commit 3b3cdd0. r35 in the working tree gave the same sign-off figures.

| Target | Limit or goal | Measured | Run | Checked by |
|---|---|---|---|---|
| Setup, both modes | slack >= 0 at SS, TT, FF; goal 20 ps | functional mode +23.9 ps SS, +263.7 ps TT, +311.5 ps FF, shift mode +306.0 ps SS | r36 | sign-off slack, goals |
| Hold, both modes | slack >= 0 | +11.3 ps FF, +22.7 ps TT, +37.7 ps SS | r36 | sign-off slack |
| Compute-clock insertion delay, SS with OCV | at most 350 ps | 265.6 ps, SRAM clock pins 41.5 to 50.2 ps ahead of the register mean | r36 | `make narrow-checks` (insertion, sram-lead) |
| SLVT share of cells | at most 32% | 4.5%, 2,211 of 49,677, with LVT 22.7% and RVT 72.8% | r36 | `make narrow-checks` (slvt-share) |
| Standard-cell idle power, SS | at most 15% of full load | 4.2%, 0.79 of 18.94 mW | r36 | `make narrow-checks` (idle-ratio) |
| Standard cells at SS, full load and idle | at most 19.1 and 0.90 mW | 18.94 and 0.79 mW | r36 | `make narrow-checks` (idle-ratio) |
| Static IR drop | at most 2% per rail | 1.08% (7.6 mV) | r36 | sign-off ir |
| Liberty models at SS, TT and FF | every port arc within 5 ps of the routed macro | 636 of 636 arcs at each corner, worst 0.86 ps SS, 0.50 ps TT, 0.40 ps FF | r36 | `make narrow-checks` (check-liberty) |
| Stacked pair and column of four | north pins meet their south twins, straps run on, joined paths meet setup and hold | 28 of 28 pins, 15 of 15 M9 straps, M8 pitch kept; in a column of four, 84 of 84 joined paths timed at each corner in both modes, worst hold 76.8 ps FF | r36 | `make narrow-checks` (check-stack, handoff-trial) |
| Scan chains | eight, none across domains, compute chains within one flop of each other | 1,048, 1,049, 1,048, 1,049, 1,048, 1,049 and 1,049 flops on `clk`, 270 on `mgmt_clk`, each flushed | r36 | `make narrow-checks` (scan-shift, scan-links) |
| Standard cells | about 50,000 planned, corrected to the count at 48 near-tail taps (run r02) | 49,677 routed, 46,116 synthesized | r36 | sign-off size, `make narrow-checks` (area-classes) |
| Outline | at most 150 um wide, whole M8 pitches high, die area at most 19,237 um2 | 148.122 by 129.6 um (24 pitches), 19,196.6 um2 | r36 | `make narrow-check-floorplan`, sign-off goals |
| Hold cells | at most 935 | 550 | r36 | `make narrow-checks` (hold-cells) |
| Standard-cell area | at most 7,570 um2 | 7,462.3 um2 | r36 | sign-off goals |
| Workload power at TT | at most 47.6 mW | 47.42 mW, an estimate | r36 | sign-off goals, power |
| Throughput, packet latency | 5,000 decisions per 1,000 cycles, at most 3 management cycles | 5,000, 2 | r36 | sign-off bench |

## What is open

- Release 1.2's workload power is 47.39 mW against the goal of 47.0 mW at
  TT, after the attempts of runs r24 to r31.
- Release 1.2's register clock arrives about 53 ps later at SS than release
  1.1's, so a chip tree balanced for release 1.1 must be balanced again.
- The global-route stage's hold estimate is optimistic by up to 13.34 ps on
  release 1.2, above the 8 ps margin taken from release 1.1.
- The scan re-stitch's bound of 600 crossings is taken from run r26, not
  derived.
- The surviving mutants, the estimates and sign-off's notes are listed in
  Release history, section Release 1.2.
- Release 1.3's tree-stage hold margin of 12 ps, taken from release 1.2's
  99th percentile, lies under the derivative's own 13.18 ps (run r36); sign-off
  hold is +11.3 ps at FF.
- Release 1.3's SRAM clock pins lead the register mean by 41.5 ps, 1.5 ps
  above the check's lower bound of 40 ps, and its standard cells draw 18.94
  mW at SS under full load, 0.16 mW under the 19.1 mW bound.
- Release 1.3 has 550 hold cells, within the bound of 935 but above the
  plan's expected 250 to 450.
- The final DEF files of run r36 could not be compared byte for byte with
  those of runs r15, r22 and r32, which were lost with an earlier machine;
  their sign-off figures are unchanged, and r36's SHA-256 sums are recorded.
- Each sign-off run of releases 1.1, 1.2 and 1.3 runs the same bench and
  mutants of the patched design again, as every whole sign-off run does.

## Build

| Command | What it does |
|---|---|
| `make bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make place`, `make final` | release 1.0 to placement, and to GDS through the routed ECO |
| `make eco1-final` | release 1.1, the ECO on the 1.0 database, to GDS |
| `make rel12-final` | release 1.2 from the kept 1.1 synthesis to GDS |
| `make narrow-place`, `make narrow-final`, `make narrow-checks` | release 1.3 to placement, to GDS, and its own checks |
| `make signoff` | releases 1.0, 1.1, 1.2 and 1.3, each to GDS with its whole sign-off and own checks; 1.3 is built beside 1.0 |
| `make handoff` | the views of every release, 1.3's in `build/narrow/handoff` |

`make help` lists the other targets. CI runs `bash .ci/run`, which runs
the function benches of releases 1.0 and 1.1, places releases 1.0 and 1.3
and runs their equivalence, early sign-off and floorplan checks, in three
groups side by side (15.4 minutes for a clean clone of commit 8cf90d3, in
the record of runs r34 to r37); release 1.2's placed checks run in `make rel12-checks`.

The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Yosys, Verilator, Python 3 and the machine's `signoff` command, which is the
project's sign-off. A release is signed off only by SIGNOFF PASS. Each
release has its configuration in `signoff/`, and every one includes the
specification's limits. The team's own synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are described
in [Tools](tools/README.rst).

Synthesis, the layout stages and the views restart when the content of a
committed input changes, not its date.
