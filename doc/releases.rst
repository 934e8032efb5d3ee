Release history
===============

Release 1.1 serves the released slot, whose outline is 197.91 by 97.2 um,
and release 1.3 the narrow slot, which is at most 150 um wide. Both carry
the domain bridge's repair, and ``make handoff`` writes their views. Release
1.0 is the frozen base of the ECOs and is not handed off. Release 1.2, a
candidate for the released slot that never met its power goal, was
withdrawn in run r40. Only a release whose sign-off gives SIGNOFF PASS and
whose own checks pass is signed off.

Release 1.0
-----------

Release 1.0 is the RTL as frozen, hardened flat from the RTL to GDS in the
released slot. It is the frozen base of the ECOs: ``make`` rebuilds its
database, the release 1.1 ECO reads it, and it is not a release to
integrate, so ``make handoff`` writes no views of it. Its domain bridge
clears the capture register and the acknowledge in a compute reset, so a
status read caught by the reset can end OK with the cleared value 0 instead
of the snapshot, and in silicon with a mixture of the snapshot's bits and
zeros taken from a register that is clearing. Releases 1.1 and 1.3 carry
the repair (section The domain bridge's repair). The crossing waiver from
the capture register to ``status_data`` in release 1.0's sign-off
configuration states that its reason does not hold for this bridge.

Run r15 built commit f250569 from a clean clone with an empty build folder.
``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS, and a second
sign-off with ``--release`` on the same final database gave SIGNOFF PASS
with 14 of 14 faults caught. Runs r22, r32, r36 and r40 rebuilt release 1.0
with r15's figures and gave SIGNOFF PASS again. Its sign-off stays as the
check of the ECOs' base. Its configuration now plants 13 faults, since the
fault of the hand-off trial is planted in release 1.1's hand-off, and
``make signoff`` runs its own checks up to the stacked pair, without the
hand-off.

Release 1.0's figures are in the run record r15: release 1.0, and the runs
that led to it are recorded from r01 on (Runs).

A picture of two copies stepped vertically, with their M9 straps running on
across the seam, is ``doc/stacked_pair.png``. It shows release 1.0, and
releases 1.1 and 1.2 keep its pins and straps, as their stacked-pair checks
show.

Release 1.1
-----------

Release 1.1 adds ESTIMATE_CLIPS, a status register at address 0x16 that
counts the frames in which the wander estimate ran into its rails, as a
functional ECO on the routed database of release 1.0. No port changes. The
ECO's RTL, bench, model and scenario changes are patches in ``eco/``, which
``make eco1-sources`` applies to a copy in ``build/eco1/src``, and the ECO
is a stage of its own that reads the 1.0 final database.

Run r22 built commit 3c13bee in a clean clone with an empty build folder.
``make signoff SIGNOFF_ARGS=--record`` rebuilt release 1.0 and gave SIGNOFF
PASS for ``portia_blw`` with r15's figures, then built the ECO on that
database and gave SIGNOFF PASS for ``portia_blw_eco1``. Every check of the
project's own passed on both databases. ``signoff run
signoff/portia_blw_eco1.toml --release`` on the ECO's final database gave
SIGNOFF PASS (31 checks, faults 3 of 3, record 21 of 21). Run r32 rebuilt
release 1.1 with r22's figures and gave SIGNOFF PASS again.

The run records are r16 to r21: the release 1.1 ECO, and r22: release 1.1.

The domain bridge's repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 also carries the repair of the domain bridge,
``eco_bridge/rtl.patch``, applied after the patches of ``eco/``: the compute reset leaves both registers as they are, both are held
at 0 while the synchronized link-ready level is low, and the compute half
answers no request in reset (specification, section Domain bridge). The
bench's status scoreboard and a new case that sweeps a compute reset across
a status read come with it (verification, section Domain bridge under a
compute reset).

The ECO on release 1.0's database now also removes the old cones of the
capture register, the acknowledge and the link-ready synchronizer. Run r40
built it from a clean clone of commit c5f5129: 203 cells added and 70
removed, none moved, and SIGNOFF PASS. Its figures are in the README and in
the record r38 to r40: the domain bridge's repair. The figures of r22 and
r32 above are those of release 1.1 before the repair.

Release 1.2
-----------

Release 1.2 was withdrawn as a candidate in run r40. Laid out again with
the domain bridge's repair (runs r39 and r40), it signed off OPEN on power
at 47.38 mW against 47.0 mW, its compute scan chains came out at 1,047 to
1,050 flops where the specification allows one flop of difference, and its
SRAM clock pins led the register mean by only 30.4 to 37.6 ps. ``make
signoff`` and ``make handoff`` no longer build it; its targets, settings and
configuration stay, because release 1.3 is laid out by its flow. What
follows records it as built in r32, before the repair.

Release 1.2 is release 1.1's function laid out anew in release 1.1's slot,
to recover the area and power that its 3,741 hold cells, its clock tree and
its leakage took. The pins, pin order, outline and upper grid are release
1.1's. What changed:

- the SRAM clock pins are set about 57 ps ahead of the registers, so their
  inputs meet the SRAM's 50 ps hold time without hold cells,
- the scan chains are ordered again once the clock tree is built, so that
  their links join flops of one leaf net,
- each repair stage pads only the endpoints that miss a margin measured
  against sign-off for that stage,
- every clock net has a BUFx4 root buffer,
- after routing, cells with slack to spare move to a higher threshold
  voltage.

Run r32 built commit a6aeed7 in a clean clone with an empty build folder.
``make signoff SIGNOFF_ARGS=--record`` rebuilt release 1.0 and the 1.1 ECO
with their recorded figures (SIGNOFF PASS for both), then release 1.2,
whose sign-off gives SIGNOFF OPEN. Every check passes but the goal of
47.0 mW of workload power at TT, which stays listed in ``signoff/pending``
at 47.39 mW. Release 1.2 is therefore not signed off, and ``--release`` is
not claimed for it. Every check of the project's own passes on all three
databases. In r32 the scan-link check of release 1.2 stopped on a missing
placed DEF, which a build to GDS does not write. The check target now
places the layout first, and at commit 90cf8a3 ``make rel12-checks`` passed
every check on r32's database.

The run records are Runs r23 to r28: release 1.2 layout trials, Runs r29 to
r31: scan enable tree and threshold voltage by slack, and r32: release 1.2.

Releases 1.0 and 1.1 stay buildable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 runs the flow of release 1.0 on the patched netlist in its own
folder, ``build/rel12``, with the settings of ``flow/config_rel12.mk`` and
``mk/rel12.mk``. Its changes to shared scripts are options that releases 1.0
and 1.1 leave at their defaults, and the rebuilt 1.0 and 1.1 final DEF
files are byte for byte those of run r22. ``make final`` and ``make
eco1-final`` build releases 1.0 and 1.1 alone, ``make rel12-final`` builds
release 1.2 from the kept 1.1 synthesis, and ``make signoff`` built all
three in turn until release 1.2 was withdrawn in run r40.

Work closed for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- the breakdown of release 1.1's hold cells, area and power by class, and
  of each repair stage's hold estimate against sign-off, in the plan,
- the review of the request and of the plan,
- the SRAM clock lead, the re-stitch of the scan chains after the tree, the
  stage margins, the clock tree's root buffers, the scan enable tree and
  the threshold-voltage stage,
- release 1.2's sign-off configuration with its frozen slot and goals,
- its own checks (hold cells, scan links, SRAM lead, power at SS), each with
  a fault,
- its hand-off views.

Targets
~~~~~~~

All figures are from run r32 on release 1.2's final database, unless the
row names another run. Release 1.1's figures are in the run record r22:
release 1.1 and release 1.0's in r15: release 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup, functional mode
     - slack >= 0 at SS, TT, FF
     - +24.2 ps (SS), +211.8 ps (TT), +271.4 ps (FF)
     - sign-off slack
   * - Setup, shift mode
     - slack >= 0
     - +302.3 ps (SS)
     - sign-off slack
   * - Hold, both modes
     - slack >= 0
     - +6.9 ps (FF), +16.1 ps (TT), +31.8 ps (SS)
     - sign-off slack
   * - Setup goal of release 1.2
     - at least +20 ps at SS
     - +24.2 ps
     - sign-off goals
   * - Placed setup (1.0 flow), functional mode, SS
     - within 5% of 888 ps (WNS >= -44 ps)
     - +37.3 ps (1.0), +36.5 ps (1.2), TNS 0
     - placed timing, ``bash .ci/run``
   * - Outline
     - die area at most 19,237 um2
     - 197.91 by 97.2 um, 19,236.9 um2, pins, pin order and upper grid as release 1.1
     - sign-off goals, frozen
   * - Compute-clock insertion delay, SS with OCV
     - at most 350 ps
     - 287.3 ps at a register, registers 255.0 ps on average, SRAM clock pins 194.7 to 198.4 ps
     - ``make rel12-checks`` (insertion)
   * - SRAM clock lead, SS
     - 40 to 100 ps ahead of the register mean
     - 56.6 to 60.3 ps
     - ``make rel12-checks`` (sram-lead)
   * - Port-register skew and clock slew
     - sign-off's bounds
     - 9.9 ps at SS (bound 44.4 ps); slew 25.4 ps at TT (bound 60 ps)
     - sign-off clocks
   * - SLVT share
     - at most 32% of cells
     - 4.7% (2,343 of 49,375); LVT 23.1%, RVT 72.2%
     - ``make rel12-checks`` (slvt-share, area)
   * - Idle standard-cell power, SS
     - at most 15% of full load
     - 4.3% (0.82 of 18.88 mW)
     - ``make rel12-checks`` (idle-ratio)
   * - Standard cells at SS, release 1.2
     - full load at most 19.1 mW, idle at most 0.90 mW
     - 18.88 mW, 0.82 mW
     - ``make rel12-checks`` (idle-ratio)
   * - Hold cells, release 1.2
     - at most 935
     - 144
     - ``make rel12-checks`` (hold-cells)
   * - Standard-cell area, release 1.2
     - at most 7,570 um2
     - 7,429.4 um2
     - sign-off goals
   * - Workload power, release 1.2
     - at most 47.0 mW at TT
     - 47.39 mW, missed, listed in ``signoff/pending``; an estimate (typical-only SRAM view)
     - sign-off goals, power
   * - Static IR drop
     - at most 2% per rail
     - 1.11% (7.8 mV)
     - sign-off ir
   * - Liberty models SS, TT, FF
     - every port arc within 5 ps
     - 636 of 636 arcs compared at each corner, none beyond 5 ps; worst 0.67 ps (SS), and 0.47 ps (TT) and 0.40 ps (FF) in r36
     - ``make rel12-checks`` (check-liberty)
   * - Stacked pair
     - north pins meet south twins, straps repeat
     - 28 of 28 pins, 19 M9 straps across the seam, M8 pitch kept
     - ``make rel12-checks`` (check-stack)
   * - Hand-off trial
     - views usable as delivered
     - a column of four: 84 of 84 joins timed in both modes at each corner, worst hold 61.6 ps (FF); 163 of 163 pins agree; both SDC files load with no warning
     - ``make rel12-checks`` (handoff-trial)
   * - Throughput
     - 5,000 decisions per 1,000 cycles
     - 5,000
     - sign-off bench, workload run
   * - Packet forwarding latency
     - at most 3 management cycles
     - 2
     - sign-off bench, workload run
   * - Cell count
     - planned about 50,000
     - 46,116 synthesized from the patched RTL, 49,375 routed
     - sign-off size, placement
   * - Utilization
     - 54% at the floorplan
     - 55.5% routed (55.9% with taps), outline as released
     - ``make rel12-checks`` (utilization)
   * - Coverage
     - 90% of lines and branches
     - 98.97% lines, 97.41% branches
     - sign-off coverage
   * - Mutants
     - 85% of all, 70% in control
     - 28 of 30, 19 of 20
     - sign-off mutants
   * - Scan
     - eight chains, none across domains; compute chains within one flop
     - 1,048 (three), 1,049 (four), 270 flops, each flushed; 6,752 links on one leaf net, 289 crossings within 4 ps, 561 beyond
     - ``make rel12-checks`` (scan-shift, scan-links)
   * - Four-state run
     - no unknown control output after reset
     - none, on the patched RTL, its synthesis and the routed netlist
     - ``make rel12-checks`` (xcheck)
   * - Equivalence
     - netlists equal to the patched RTL
     - placed netlist proved (CI); final netlist against synthesis and RTL (sign-off equiv, rtl)
     - ``make rel12-equivalence``, sign-off
   * - Own checks seen to fail
     - each check fails on a damaged input
     - release 1.2's six faults caught in run r33 (with ``--release``); releases 1.0 and 1.1 as in r22
     - sign-off faults with ``--release``

Release 1.1 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r22)
     - Release 1.2 (r32)
   * - Routed cells
     - 52,575
     - 49,375
   * - Standard-cell area
     - 7,722.6 um2
     - 7,429.4 um2
   * - Hold cells
     - 3,741
     - 144
   * - Hold cells on scan links
     - 2,116
     - 84
   * - Hold cells on SRAM inputs
     - 1,481
     - 6
   * - Hold cells register to register and ports
     - 144
     - 54
   * - Clock-tree buffers and gates
     - 878
     - 1,113
   * - SLVT, LVT, RVT share of cells
     - 8.5%, 39.7%, 51.8%
     - 4.7%, 23.1%, 72.2%
   * - Workload power at TT
     - 48.06 mW (standard cells 17.18)
     - 47.39 mW (standard cells 16.51)
   * - Clock power at TT
     - 4.07 mW
     - 3.92 mW
   * - Standard cells at SS, full load and idle
     - 20.10 and 1.22 mW
     - 18.88 and 0.82 mW
   * - Setup at SS, hold at FF
     - +27.4 ps, +9.3 ps
     - +24.2 ps, +6.9 ps
   * - Register clock mean at SS and FF
     - 204.4 and 133.4 ps
     - 257.8 and 163.2 ps
   * - Largest insertion delay, SS
     - 243.7 ps (an SRAM pin)
     - 287.3 ps (a register)

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

- The goal of 47.0 mW of workload power at TT is missed at 47.39 mW, after
  the attempts of runs r24 to r31 (Runs r29 to r31: scan enable tree and
  threshold voltage by slack). The standard cells take 16.51 mW (release
  1.1: 17.18 mW), most of it the internal and switching power of 7,610 flops
  and their clock tree, which the netlist's clock gating sets. Downsizing
  cells with slack to spare was not tried. Its estimate is 0.1 to 0.2 mW.
- Release 1.2's register clock arrives about 53 ps later at SS than release
  1.1's (257.8 against 204.4 ps), so a chip tree balanced for release 1.1
  must be balanced again from release 1.2's views. Release 1.0's tree
  settings lost the SRAM clock lead (run r27).
- The faults of release 1.2's own checks are planted only by a run with
  ``--release``, which fails while the power goal is missed. Run r33 planted
  them on r32's database in the working tree (six of six caught), not in a
  clean clone.
- The review of the release 1.2 plan (Design review, section Review of the
  release 1.2 plan) was read after the clock-tree trials r23 to r26, not
  before the first layout run.
- On release 1.2's own database the global-route stage's hold estimate is
  optimistic by up to 13.34 ps against sign-off, above the 8 ps margin taken
  from release 1.1 (r32: release 1.2). The routed ECO and sign-off hold of
  +6.9 ps at FF cover it here, but the margins of a later layout should come
  from the release 1.2 comparison.
- The crossings beyond the re-stitch's bound are bounded at 600 by the
  project's own check, a figure taken from run r26 rather than derived.
- Three mutants survive the bench, the same three as in release 1.0
  (Portia-BLW verification, section Mutants that survive).
- The kit's SRAM has a typical view only, derated by 10% each way at every
  corner, so slacks on SRAM paths, the SRAM power, the workload power and
  the IR drop are estimates.
- Equivalence is compared with ``scan_en`` low only and leaves the scan
  outputs out. 1,330 of 23,494 compare points of the RTL check rest on
  20,000 random cycles. The DRC deck ran on 40 of the die's 200 windows.
- The count's wrap is shown by a unit bench of the module that holds it, not
  by the sign-off bench, which may not reach inside the design.
- The models' clock-to-output tables leave the on-chip-variation derate to
  the top (Portia-BLW integration notes, section Hand-off views).

Release 1.3
-----------

Release 1.3 is release 1.1's function in the narrow slot, laid out by
release 1.2's flow in ``build/narrow`` with the settings of
``flow/config_narrow.mk`` and ``mk/narrow.mk``. Its outline of 148.122 by
129.6 um comes from the frozen netlist at 54% with the narrow slot's own
rule (at most 150 um wide, whole M8 pitches high, whole sites wide). What
is new against release 1.2:

- the SRAM rows hold one half of the far-tail lanes each (SRAMs 0, 4, 6, 1
  north and 2, 5, 7, 3 south), since lane ``e`` uses SRAMs ``e / 4``,
  ``4 + e / 8`` and ``6 + e / 8``,
- the M7 and M9 pitches are fitted to the core's width, so that the outer
  straps keep their released distances from the core edges,
- the hold margins of the repair stages are 12, 14 and 14 ps, from release
  1.2's comparison of each stage's estimate with sign-off,
- the routed ECO keeps 20 ps of setup on its own extraction,
- the SRAM clock pins have a small tree of their own, fed from the
  register-tree net and with the root buffer that set them about 80 ps
  ahead of the register mean at the tree stage,
- the re-stitch after the tree deals the compute chains out again as strips
  of whole leaf clock nets, each chain keeping its placed length.

The plan derives the outline, floorplan, grid and margins (Portia-BLW
physical plan, section Release 1.3 narrow derivative), and the review of
the request and of that section is in the design review (sections Review
of the release 1.3 request and Review of the release 1.3 plan). The records
are r34 to r37: release 1.3, the narrow derivative, and Runs.

Release 1.3 is signed off by run r42, a clean clone of commit c96e3de
built with ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS, and every
own check passed, with the figures in the README. A sign-off with
``--release`` on a database byte for byte r42's caught all eight of its
faults. Its SRAM clock pins have a small clock tree of their own, and its
compute scan chains are dealt out again by leaf clock net once the tree is
built (Portia-BLW physical plan, section Clock tree, SRAM lead and scan).
The record is r41 and r42: release 1.3's SRAM clock and scan links.

The layout of r40, with release 1.2's SRAM feed and re-stitch, had missed
the SRAM-lead and scan-link checks; the record r41 and r42 compares the two.

Before the repair, run r36 built all four releases from a clean clone of
commit 3b3cdd0 with ``make signoff``: releases 1.0, 1.1 and 1.3 gave SIGNOFF
PASS, release 1.2 SIGNOFF OPEN on its listed power row, and every own check
of each release passed. Run r37 signed release 1.3 off with ``--release`` on
r36's database, which plants its eight faults. Release 1.3's figures in
r36:

- setup slack in the functional mode +23.9 ps at SS (goal 20 ps), +263.7
  ps at TT and +311.5 ps at FF, +306.0 ps in shift mode at SS; hold slack
  +11.3 ps at FF, +22.7 ps at TT and +37.7 ps at SS,
- 49,677 standard cells of 7,462.3 um2 (goal 7,570), 550 hold cells (bound
  935), SLVT 4.5%, LVT 22.7% and RVT 72.8% of the cells,
- workload power 47.42 mW at TT (goal 47.6), an estimate; standard cells at
  SS 18.94 mW under full load and 0.79 mW idle, 4.2%,
- insertion delay at SS 265.6 ps at most, the SRAM clock pins 41.5 to 50.2
  ps ahead of the register mean of 234.9 ps,
- static IR drop 1.08% (7.6 mV), routed wire length 229,793 um,
- Liberty models with 636 of 636 port arcs within 0.86, 0.50 and 0.40 ps of
  the routed macro at SS, TT and FF, and a column of four copies with 84 of
  84 joined paths timed at each corner in both modes, worst hold 76.8 ps at
  FF.

Beside release 1.2, and what release 1.3 leaves open, are in the record of
runs r34 to r37 (section Release 1.2 against release 1.3) and in the README.
The README's picture, ``doc/layout.png``, is release 1.3's routed layout
from r42, and the derivative's stacked pair, drawn by its stack check in
r42 as in r40, is ``doc/stacked_pair_narrow.png``. Release 1.2's picture,
``doc/layout_rel12.png``, is its r32 layout, before the repair.

The shared scripts that release 1.3 changed keep the released builds as
they were: ``flow/outline.tcl`` takes the width from a setting, the
floorplan check takes the proportion's bounds from settings,
``flow/macros.tcl`` takes the SRAM rows from a setting, and ``flow/pdn.tcl``
fits the M7 and M9 pitches to the core, which gives exactly 10.8 and 21.6 um
in the released core. r36's sign-off figures of releases 1.0, 1.1 and 1.2
equal the recorded rows of r15, r22 and r32. Its final DEF files could not
be compared with theirs byte for byte, since the earlier builds were lost
with the machine that made them; a first attempt at r36, cut off by that
machine's shutdown, had found release 1.0's final DEF equal to r32's.
