Runs
====

Every run that decided something, in order. Slacks are at SS (0.63 V,
100 C) with 5% derates and 27 ps setup uncertainty, in the functional mode,
with ideal clocks before the clock tree. Hold is at the same corner before
hold repair. Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - 4b4beb6, 32 taps
     - placement
     - -1134.0 (+11.5 without scan ports)
     - -14628
     - -5.3
     - not routed
     - not routed
     - 36,457
     - 8,093
   * - r02
     - 4b4beb6, 40 and 48 taps
     - synthesis
     - estimate -13 and -18
     -
     -
     -
     -
     - 41,538 and 44,427
     - 8,701 and 9,172
   * - r03
     - eef5c8f^, 48 taps
     - placement
     - -58.8
     - -360.9
     - -5.0
     - not routed
     - not routed
     - 44,427
     - 9,172
   * - r04
     - as r03, scan flops free to resize
     - placement
     - -93.5
     - -781.5
     - -6.0
     - not routed
     - not routed
     - 44,427
     - 9,172
   * - r05
     - eef5c8f
     - placement
     - -120.1
     - -4668.9
     - -3.8
     - not routed
     - not routed
     - 44,851
     - not recorded
   * - r06
     - eef5c8f, synthesis aims at 92%
     - placement
     - +21.9
     - 0
     - -2.1
     - not routed
     - not routed
     - 46,175
     - 9,354

   * - r07
     - 742c514, clean clone through CI
     - placement
     - -17.6
     - -65.0
     - -4.5
     - not routed
     - not routed
     - 46,175
     - 9,354

   * - r08
     - eef5c8f
     - routed, whole sign-off
     - +28.5 (sign-off, SS)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - 51,990 placed
     - 7,693

   * - r09
     - eef5c8f, outline frozen (d98aa0f), make signoff
     - routed, whole sign-off PASS
     - +28.5 (sign-off, SS)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - 46,167 synthesized
     - 7,693

   * - r10
     - 810e893, clean clone through CI
     - placement
     - -46.5
     - -507.7
     - -2.4
     - not routed
     - not routed
     - 46,175
     - 9,354

   * - r11
     - eef5c8f, r09's final database, three ways of writing the Liberty models
     - timing models only, no new layout
     - as r09
     - 0
     - as r09
     - as r09
     - as r09
     - as r09
     - as r09

   * - r12
     - e500660, setup repair at placement; clean clone through CI, then make signoff
     - routed, whole sign-off PASS
     - +37.3 placed; +27.5 (sign-off, SS)
     - 0
     - -2.4 placed; +8.4 (sign-off, FF)
     - 0
     - 0
     - 46,175 synthesized, 51,560 routed
     - 7,639.5 routed

   * - r13
     - 81a5134, make signoff from an empty build folder
     - routed, whole sign-off PASS, every own check passes
     - +27.5 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0
     - 46,167 synthesized
     - 7,639.5

   * - r14
     - 6684968, ECO stage on the routed database; make signoff in a clean clone from an empty build folder
     - routed, whole sign-off PASS, every own check passes
     - +27.4 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 0
     - 0
     - 46,167 synthesized, 52,446 routed
     - 7,705.2 routed

   * - r15
     - f250569, release 1.0; make signoff in a clean clone from an empty build folder, then sign-off with --release
     - routed, whole sign-off PASS with and without --release, every own check and the hand-off trial pass
     - +27.4 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 0
     - 0
     - 46,167 synthesized, 52,446 routed
     - 7,705.2 routed

   * - r16
     - release 1.1 ECO on r15's database, first trial (working tree)
     - ECO routed, not signed off
     - -52.8 (router, SS)
     - not read
     - +10.9 (router, FF)
     - 0
     - 0
     - 46,116 synthesized; 186 + 808 added, 59 removed, 1 released cell moved
     - not read

   * - r17
     - as r16, with the patch reading only released nets of equal support, hold repair of missing endpoints only, released cells don't-touch
     - ECO routed, not signed off
     - +5.0 (router, SS)
     - 0
     - +10.8 (router, FF)
     - 0
     - 0
     - 186 + 4 added, 59 removed, 0 moved; chains 1,046 to 1,051
     - not read

   * - r18
     - as r17, scan reach 100 um
     - ECO routed; sign-off of logic, timing and layout FAIL (parasitics, power, ir)
     - +1.6 (router, SS)
     - 0
     - +10.2 (router, FF)
     - 0
     - 0
     - 186 + 3 added, 59 removed, 0 moved; chains 1,048 and 1,049
     - not read

   * - r19
     - as r18, new registers with escaped bus bits
     - ECO routed; sign-off of logic, timing and layout PASS (20 checks)
     - +10.4 (sign-off, SS)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 0
     - 188 added, 59 removed, 0 moved
     - 7,722.7 routed

   * - r20
     - as r19, setup margin of 20 ps for the new paths
     - ECO routed, not signed off
     - +6.3 (router, SS)
     - 0
     - +10.2 (router, FF)
     - 0
     - 0
     - 186 + 3 added, 59 removed, 0 moved
     - not read

   * - r21
     - a13b5b0, scan links only from registers with 150 ps of setup slack
     - ECO routed, whole sign-off of the ECO configuration PASS (30 checks), every own check on the ECO database passes
     - +27.4 (sign-off, SS)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 0
     - 188 added (186 patch, 2 repair), 59 removed, 0 moved
     - 7,722.6 routed

   * - r22
     - 3c13bee, release 1.1; make signoff in a clean clone from an empty build folder (1.0, then the ECO), then the ECO's sign-off with --release
     - routed; whole sign-off PASS for 1.0 and for the ECO, every own check on both databases passes
     - +27.4 (sign-off, SS)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 0
     - 188 added, 59 removed, 0 moved; 52,575 routed
     - 7,722.6 routed

   * - r23
     - rel12 trial, tree of BUFx4 and BUFx8 with BUFx12f roots, SRAM lead, margins 10 ps, repair of missed endpoints
     - routed, not signed off
     - +15.5 (router, SS)
     - 0
     - +10.1 (router, FF)
     - 0
     - 0
     - 1,055 hold cells
     - not read

   * - r24
     - as r23, BUFx4 root buffers
     - routed; sign-off of power and slack
     - +26.8 (sign-off, SS)
     - 0
     - +7.2 (sign-off, FF)
     - 0
     - 0
     - 1,211 hold cells
     - about 7,500

   * - r25
     - as r24, leaf clusters of 30 within 50 um
     - routed; sign-off of power
     - +19.1 (router, SS)
     - 0
     - +10.0 (router, FF)
     - 0
     - 0
     - 1,636 hold cells
     - not read

   * - r26
     - as r24, scan re-stitch after the tree, margins 5, 8 and 4 ps
     - routed; sign-off of power and slack
     - +35.8 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 0
     - 0
     - 125 hold cells
     - about 7,425

   * - r27
     - as r26, release 1.0's tree settings
     - routed, not signed off
     - +17.4 (router, SS)
     - 0
     - +8.1 (router, FF)
     - 0
     - 0
     - 572 hold cells
     - not read

   * - r28
     - as r26, routed ECO margin 8 ps
     - routed; whole sign-off FAIL (electrical, goals, record)
     - +35.8 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 0
     - 0
     - 128 hold cells; 49,314 routed
     - 7,426.4

   * - r29
     - as r28, scan enable tree repaired for slew and held
     - routed, not signed off
     - +18.7 (router, SS)
     - 0
     - +8.5 (router, FF)
     - 0
     - 0
     - not counted
     - not read

   * - r30
     - as r29, threshold voltage by slack after the routed ECO
     - routed; sign-off of power, slack and electrical PASS, own checks pass
     - +24.2 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0
     - 144 hold cells; 49,375 routed
     - 7,429.4

   * - r31
     - as r30, no threshold moves in the repairs before routing
     - routed; sign-off of power, slack and electrical
     - +24.6 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - not counted
     - not read

   * - r32
     - a6aeed7, release 1.2; make signoff in a clean clone from an empty build folder (1.0, the ECO, then 1.2)
     - routed; 1.0 and the ECO SIGNOFF PASS, 1.2 SIGNOFF OPEN (power goal); own checks pass, the scan-link check once its placed DEF was written
     - +24.2 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0
     - 144 hold cells; 49,375 routed
     - 7,429.4 routed

   * - r33
     - c94d3b6, r32's database in the working tree, sign-off with --release
     - faults 6 of 6; FAIL on the power goal and the record, as --release allows nothing open
     - +24.2 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0
     - as r32
     - 7,429.4 routed

   * - r34
     - 111a5f4, release 1.3 in the narrow slot (148.122 by 129.6 um), SRAM rows by lane half, grid fitted to the core, hold margins 12/14/14 ps
     - routed; sign-off FAIL on the setup goal (+17.9 ps against 20 ps), every check passes
     - +17.9 (sign-off, SS)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0
     - 544 hold buffers by the repairs' own counts; 49,677 routed
     - 7,462.4

   * - r35
     - 3ccc270, as r34 with a 20 ps setup margin in the routed ECO
     - routed; sign-off of slack, power, IR and goals PASS, own checks pass
     - +23.9 (sign-off, SS)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 550 hold cells; 49,677 routed
     - 7,462.3

   * - r36
     - 3b3cdd0, releases 1.0 to 1.3; make signoff in a clean clone from an empty build folder
     - 1.0, 1.1 and 1.3 SIGNOFF PASS, 1.2 SIGNOFF OPEN on its listed power row; every own check passes; 1.3's figures equal r35's
     - +23.9 (sign-off, SS)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 550 hold cells; 49,677 routed
     - 7,462.3 routed

   * - r37
     - 3b3cdd0, r36's databases in its clone, sign-off with --release for releases 1.2 and 1.3
     - 1.3 SIGNOFF PASS with --release, faults 8 of 8; 1.2 faults 6 of 6 in the clean clone, SIGNOFF FAIL under --release on its listed power row alone
     - as r36
     - 0
     - as r36
     - 0
     - 0
     - as r36
     - as r36

   * - r38
     - bbb9e41 with the domain bridge's repair (capture register without reset), working tree
     - 1.0 rebuilt equal to r36; 1.1 SIGNOFF PASS; 1.2 SIGNOFF OPEN on power (47.51 mW); 1.3 SIGNOFF FAIL on its record check alone; 1.3's own checks failed four times, one of them the repair's own unknown on scan_out
     - 1.1 +27.4, 1.3 +21.8 (sign-off, SS)
     - 0
     - 1.1 +10.3, 1.3 +13.2 (sign-off, FF)
     - 0
     - 0
     - 1.1: 52,547 placed; 1.3: 49,612 routed
     - 1.1: 7,719.9; 1.3: 7,440.4

   * - r39
     - 7a5b169, capture register held at 0 while link-ready is low, working tree
     - 1.1 SIGNOFF PASS; 1.2 SIGNOFF OPEN on power (47.38 mW) and withdrawn; 1.3 SIGNOFF FAIL on its record check alone; 1.3's own checks miss the SRAM clock lead and the scan-link bound
     - 1.1 +27.4, 1.3 +23.9 (sign-off, SS)
     - 0
     - 1.1 +10.3, 1.3 +12.1 (sign-off, FF)
     - 0
     - 0
     - 1.1: 52,579; 1.3: 49,715 routed
     - 1.1: 7,722.7; 1.3: 7,459.8

   * - r40
     - c5f5129, releases 1.0 to 1.3; make signoff with --record in a clean clone from an empty build folder
     - 1.0, 1.1 and 1.3 SIGNOFF PASS; 1.2 SIGNOFF OPEN on power, withdrawn; 1.1's own checks pass; 1.3's miss the SRAM clock lead and the scan-link bound; every final DEF equals r39's
     - as r39
     - 0
     - as r39
     - 0
     - 0
     - as r39
     - as r39

   * - r41
     - c96e3de's layout changes, working tree from an empty build folder: release 1.3's SRAM clock tree and chains dealt out by leaf net
     - 1.1 SIGNOFF PASS with --release (faults 4 of 4); 1.3 SIGNOFF PASS, with --release (faults 8 of 8); every own check of 1.1 and 1.3 passes
     - 1.1 +27.4, 1.3 +23.6 (sign-off, SS)
     - 0
     - 1.1 +10.3, 1.3 +12.6 (sign-off, FF)
     - 0
     - 0
     - 1.1: 52,579; 1.3: 49,410 routed
     - 1.1: 7,722.7; 1.3: 7,451.5

   * - r42
     - c96e3de, releases 1.0, 1.1 and 1.3; make signoff with --record in a clean clone from an empty build folder
     - 1.0, 1.1 and 1.3 SIGNOFF PASS, every own check passes; every final DEF equals r41's
     - as r41
     - 0
     - as r41
     - 0
     - 0
     - as r41
     - as r41

Cell counts are those of synthesis, with clock gates and before the scan
swap, which replaces each flop by its scan twin and adds no cell.

r06 and r07 placed the same netlist, byte for byte, into the same outline,
yet their placed slack differs by 39 ps. r06 ran in the working tree, where
edits to the later stages of the flow were not yet committed, and r07 in a
clean clone of its commit; the two runs' other inputs were not compared file
by file. The worst path of r07 is the far tail's tap update
(``u_far_tail.u_config.step_far[2]`` to ``u_far_tail.u_update.write_data[9]``),
on 9 endpoints. Both stay within the 44 ps (5% of the period) that placement
may miss by, and repair after the clock tree is left to close the rest.

r10 placed the frozen netlist with the grid and SRAM-row changes of r08.
The far tail's tap update (``u_far_tail.u_config.step_far[2]`` to
``u_far_tail.u_update.write_data[41]``) again limits placed timing, now
2.5 ps beyond the 44 ps that placement may miss by, on 33 endpoints. The
repair after the clock tree closes it: the routed layout of the same
settings signs off with +28.5 ps (r09). The path runs from the step
register through the regressor's shift, a 25-bit addition and the
saturation into the write-back register in one cycle, although the tap
SRAMs leave two cycles between a read and its write-back. That is the first
place to look if placed timing must hold its 5% in every run, and it would
take an RTL change, which the freeze now asks a report for; this record is
that report.

A second clean clone of a later commit with the same layout scripts placed
the design again with exactly -46.5 ps, so placement repeats for equal
inputs.

r12 took up that report without an RTL change: a setup repair on the
placement's wire estimate, after resizing and before detailed placement,
placed the same netlist at +37.3 ps, and a second clean clone repeated it
exactly. The routed layout signs off as r09 did. r13 rebuilt everything from
an empty build folder with the new Liberty model scripts and repeated r12's
layout and sign-off figures exactly; its records are in
``r12_placement_repair.rst`` and ``r13_liberty_models.rst``. r11 wrote the
timing models of r09's final database in three ways and kept the router's
(``r11_liberty_models.rst``). r14 added the ECO stage on the routed database,
which raised hold at FF from +8.4 to +10.3 ps (``r14_routed_eco.rst``).
r15 is release 1.0: the same layout with the complete models, the hand-off
trial and the faults of the project's own checks, signed off with and
without ``--release`` (``r15_release.rst``).

r16 to r21 built the release 1.1 ECO on r15's routed database in the working
tree, with r15's build folder, whose 1.0 stages are unchanged by the ECO's
commits. Their record is ``r16_r21_eco1.rst``. Router figures are the ECO
stage's own timing on its extracted parasitics. r22 is release 1.1, built from a clean clone
(``r22_release_1_1.rst``).

r23 to r31 laid out release 1.1's patched netlist again for release 1.2 in
the working tree, in ``build/rel12`` beside a kept build of release 1.1
whose final databases equal r22's byte for byte. Their records are
``r23_r28_rel12_trials.rst`` and ``r29_r31_rel12_recovery.rst``. Router
figures are the routed ECO stage's own timing on its extraction. The
overflow and DRC columns come from the router's global and detailed routes;
sign-off's own DRC ran only on r28.
r32 is release 1.2, built from a clean clone (``r32_release_1_2.rst``),
and r33 planted its faults on the same database.

r34 and r35 laid out release 1.3 in the working tree, in ``build/narrow``,
from the kept 1.1 synthesis. r36 is the release run of all four releases from
a clean clone, and r37 signed off releases 1.2 and 1.3 with ``--release`` on
r36's databases, which plants their faults. Their record is
``r34_r37_release_1_3.rst``.

r38 and r39 built the domain bridge's repair into releases 1.1 to 1.3 in
the working tree from an empty build folder, and r40 is the release run of
all four releases from a clean clone. Their record is
``r38_r40_bridge_repair.rst``. The cell columns of these rows give the
routed counts and areas of releases 1.1 and 1.3.

r41 laid release 1.3 out again in the working tree with its own SRAM clock
tree and with its compute chains dealt out by leaf net, and r42 is the
release run of releases 1.0, 1.1 and 1.3 from a clean clone. Their record is
``r41_r42_narrow_clock_scan.rst``.
