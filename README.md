# Portia-BLW

Portia-BLW is the baseline wander canceller and slicer of one 10GBASE-T1
receiver port. Each cycle of a 1.125 GHz compute clock it takes five
equalized 10-bit PAM4 samples, subtracts a wander estimate formed from past
decisions by a 48-tap near tail in flops and a 2,048-tap far tail in SRAM,
slices the five symbols with a one-tap loop-unrolled DFE, and sends five
decisions and five 8-bit errors east. A 16-bit packet stream on a 250 MHz
management clock carries configuration and status and passes from north to
south, so four macros stack in a column. The macro is hardened flat on
ASAP7 with eight fakeram7_128x64 SRAMs.

![Placed layout](doc/layout.png)

The picture is the placed design of run r06 (SRAM rows along the north and
south edges, the datapath cluster west of centre, the far-tail lanes
between the rows).

**The design is not signed off.** It has reached placement with setup met at
SS. The clock tree, routing, GDS and the whole sign-off run are open, and so
are the targets that only they measure (listed in `signoff/pending`).

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 5,000 decisions per 1,000 cycles | 5,000 | sign-off bench, workload run, eef5c8f |
| Packet forwarding latency | at most 3 management cycles | 2 | sign-off bench, workload run, eef5c8f |
| Setup, functional mode, SS | slack >= 0 | +21.9 ps at placement, ideal clocks | r06, eef5c8f |
| Setup, shift mode, SS | slack >= 0 | +354.5 ps at placement, ideal clocks | r06, eef5c8f |
| Hold at SS and FF | slack >= 0 | open: hold is repaired after the clock tree | |
| Compute-clock insertion delay | at most 350 ps at SS | open: no clock tree yet | |
| SLVT share | at most 32% of cells | 16.0% at synthesis | r06, eef5c8f |
| Idle standard-cell power | at most 15% of full load at SS | open | |
| Static IR drop | at most 2% per rail | open | |
| Liberty models SS, TT, FF | every port arc within 5 ps | open | |
| Cell count | planned about 50,000, corrected to the count | 46,175 at synthesis, NEAR_TAPS = 48 | r02, r06 |
| Utilization at the floorplan | 54% | 54.0% (die 197.91 by 97.2 um) | r06, eef5c8f |
| Coverage | 90% of lines and branches | 98.2% lines, 96.3% branches | sign-off coverage, 48 taps before the booth coding (parent of eef5c8f) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants after the longer random run |

Figures of runs r01 to r06 are recorded in `runs/`, with the paths and
causes behind each decision.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the bit-true model and its vectors, the full RTL at
48 near-tail taps, the self-checking testbench with eight runs, the
constraints of both modes, synthesis, equivalence of the synthesized and
placed netlists with the RTL, and the layout through placement with its
checks.

Open: the clock tree, routing, fill and GDS; the whole sign-off run; the
project's own checks for insertion delay, idle power, Liberty models, the
stacked pair, the scan shift simulation and the four-state simulation; RTL
freeze. Three mutants survive, each shown to be unobservable under the
specification (see `doc/verification.rst`, "Mutants that survive").

## Use

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, vector check, sign-off's lock, design, bench and mutant checks, the layout to placement with its checks, equivalence, sign-off's early run and the floorplan check |
| `make vectors` | regenerates `tests/cases/*/` from the scenarios and the model |
| `make synth`, `make place` | synthesis, and the layout up to placement |
| `make equivalence` | equivalence of the synthesized and placed netlists with the RTL |
| `make early`, `make check-floorplan` | sign-off's early run and the floorplan check on the placed design |

Sign-off is configured in `signoff/portia_blw.toml`, which includes the
specification's limits in `signoff/portia_blw.limits.toml`. Misses that
stand open are listed in `signoff/pending`.

## Documents

- `doc/specification.rst`: behaviour, number formats and cycle relations
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/plan.rst`: clocks, budgets, memories, floorplan, grid and scan
- `doc/verification.rst`: the model, the vector files and the runs
- `doc/design_review.rst`: review findings with the test or run for each
