r38 to r40: the domain bridge's repair in releases 1.1 to 1.3
==============================================================

Release 1.0's domain bridge cleared the capture register and the
acknowledge in a compute reset. A status read whose snapshot had been
captured just before the reset could then end OK with the cleared value 0,
and a read not yet answered could find the bridge idle on the cleared
acknowledge. The capture register's timing exception and the crossing waiver
to ``status_data`` both assume that the register holds still while the
management side takes it, which was untrue in that window. The repair
(specification, section Domain bridge; verification, section Domain bridge
under a compute reset) is a patch of release 1.1's sources,
``eco_bridge/rtl.patch``, so releases 1.1 to 1.3 carry it and release 1.0
stays frozen as the base of the ECOs.

r38 and r39 ran in the working tree, from an empty build folder, on one
machine with 15 cores. r40 is the release run from a clean clone. Each run's
thread counts are the makefiles' own: release 1.0 and the ECO at 8, release
1.2 at 4 and release 1.3 at 8.

The bench
---------

The case ``tests/cases/bridge_reset.eco`` sweeps a compute reset of 96
``clk`` edges across a status read of GAIN or FRAMES, starting 0 to 64 edges
after the read is offered, one point per edge (65 reads). It was run with
``make eco1-bridge-reset`` in the four-state simulator on three sets of
sources:

.. list-table::
   :header-rows: 1

   * - Sources
     - Result
   * - release 1.1's RTL with the repair, bench with the new scoreboard
     - BENCH PASS, 65 reads, 29 of them UNAVAILABLE
   * - release 1.1's RTL without ``eco_bridge/rtl.patch``, bench with the new scoreboard
     - BENCH FAIL, eight reads of GAIN or FRAMES answered OK with 0 (for example ``read of 0x12 ... returned 0000, allowed: 0200 0200 0200``)
   * - release 1.1's RTL without the repair, bench with the old scoreboard
     - BENCH PASS: the old scoreboard made the cleared snapshots current from the reset's first edge

The repaired RTL passed the same case again after r38's second change (the
capture register held at 0 while link-ready is low), with the same counts.
``python3 scripts/bridge_reset_case.py --check`` failed on a copy of the case
with one register name changed.

r38: first repair, in the working tree
--------------------------------------

Release 1.0 was rebuilt from the RTL with ``make final``. Its final DEF
equals r36's byte for byte (SHA-256 ``1455ece1...``).

The first repair left the capture register without any reset. Release 1.1's
ECO stopped in its sweep of the old cones (``dbNet_getBTerms: the object was
destroyed``): several changed inputs left one net, and the sweep of one net
had removed another's. The ECO script now takes each net once and looks it
up by name (commit e8be3b8). The ECO then removed 70 cells of the old
status decode, read multiplexer, capture register, acknowledge and
link-ready synchronizer, added 171, and sign-off gave SIGNOFF PASS (31
checks), with the frozen placement's exception list taken from the ECO's
report.

Release 1.2's new layout left the routed ECO at +11.3 ps setup at SS on its
own extraction, under the release's 20 ps goal, and its threshold-voltage
stage then stopped on 14 slew violations that its swaps had made. Two
changes followed (commit 283e1a9): the routed ECO of release 1.2 takes the
20 ps setup margin that release 1.3 already took, and the threshold stage
takes back the swaps that raise the count of slew, capacitance or fanout
violations (one swap in that run). Sign-off then gave SIGNOFF OPEN on the
listed power row alone, at 47.51 mW.

Release 1.3's sign-off failed only its record check: the routed wire length
of 235,420 um lay 2.4% above the 229,793 um recorded from r36, outside the
check's 2%. Its own checks failed in four places:

.. code-block:: text

   check: FAIL chain 5: 514 flops, compute domain (clk), ends at , scan_out true
   scan-links: FAIL 645 crossings beyond 4.0 ps, more than 600
   sram-lead: FAIL the SRAM clock pins lead the register mean (234.2 ps) by 35.5 to 48.1 ps at SS (bounds 40 to 100 ps)
   idle-ratio: FAIL the workload does not pass on build/narrow/flow/results/asap7/portia_blw/base/6_final.v
   (workload.log: error: unknown: mgmt edge 134: scan_out is unknown, BENCH FAIL unknown=1517)

The last was the repair's own fault: in the four-state run of the routed
netlist a capture flop at the end of a scan chain stayed unknown until the
first status read. The capture register is now held at 0 while the
synchronized link-ready level is low, as the acknowledge is (commit
7a5b169). The first was the floorplan check's: placement repair had put a
buffer tree more than four levels deep on ``u_far_tail.u_config.step_far[0]``,
whose QN also carries a scan link, and the check followed repeaters only
four levels (commit 044dd07 follows eight).

r39: second repair, in the working tree
---------------------------------------

With the capture register held at 0 while link-ready is low, the ECO of
release 1.1 removed the same 70 cells and added 203. Releases 1.2 and 1.3
were laid out again and every configuration signed off:

.. code-block:: text

   SIGNOFF PASS portia_blw_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF OPEN portia_blw_rel12 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
           fail power_mw: 47.379 (at most 47)
   SIGNOFF FAIL portia_blw_narrow (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
           fail wire_length_um: 2.3575e+05, recorded as 2.2979e+05 (within 4.6e+03)

Release 1.3's record check fails against r36's figures for the same reason
as in r38, and passes once the release run records the new ones. The
mutant check drew the same survivors in all three configurations (28 of 30
over all modules, 19 of 20 in control logic): the slicer's saturation
compare, the near tail's reset address bit and the load condition of
``status_data``. Coverage was 98.97% of lines and 97.42% of branches.

The own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - ECO clocks
     - 17 new registers within 0.8 ps of their neighbours
     - -
     - -
   * - scan chains (flops)
     - 1049, 1048, 1048, 1049, 1049, 1048, 1049 and 270
     - 1048, 1049, 1048, 1049, 1047, 1050, 1049 and 270: FAIL, the compute chains differ by 3
     - 1048, 1049, 1048, 1049, 1048, 1049, 1049 and 270
   * - scan links beyond 4 ps (bound 600)
     - -
     - 574
     - 806: FAIL
   * - hold cells (bound 935)
     - -
     - 188
     - 713
   * - SRAM clock lead over the register mean at SS (bounds 40 to 100 ps)
     - -
     - 30.4 to 37.6 ps: FAIL
     - 33.8 to 40.1 ps: FAIL
   * - insertion delay at SS, register mean and largest (limit 350 ps)
     - 203.0 and 243.8 ps
     - 239.4 and 275.1 ps
     - 229.8 and 258.9 ps
   * - Liberty models, worst arc at SS, TT and FF (636 arcs, limit 5 ps)
     - 0.70, 0.33 and 0.25 ps
     - 0.58, 0.43 and 0.49 ps (r40)
     - 0.75, 0.44 and 0.38 ps
   * - column of four, worst hold at FF (84 joined paths)
     - 79.1 ps
     - 68.4 ps (r40)
     - 84.4 ps
   * - SLVT share of the cells (limit 32%)
     - 8.5%, 4,449 of 52,579
     - 4.5%, 2,187 of 49,033 (r40)
     - 4.2%, 2,076 of 49,715
   * - standard cells at SS, full load and idle (limits 19.1 and 0.90 mW for 1.2 and 1.3, 15% idle)
     - 20.10 and 1.22 mW, 6.1%
     - 18.82 and 0.82 mW, 4.4% (r40)
     - 18.93 and 0.80 mW, 4.3%
   * - four-state runs of the RTL, synthesis and routed netlist
     - PASS
     - PASS (r40)
     - PASS

The cells of release 1.2 marked r40 come from the release run below, whose
databases equal r39's; in r39 its own checks were read only as far as the
failures above.

Release 1.3's SRAM clock lead was tried once more, with its aim raised from
80 to 100 ps in a separate worktree. The tree stage then placed the SRAM
clock pins 20.4 ps behind to 3.3 ps ahead of the register mean, far worse,
so the change was dropped. A script of its own then read r39's tree-stage
database (``4_1_cts.odb``, placement parasitics): all eight SRAM clock
buffers hang on one net of the register tree, ``clknet_2_0_0__008124_``,
whose driver sits near the core's centre at (72.9, 64.3) um and switches at
122.3 ps, the arrival that the feed choice aimed at. The buffers sit beside
the SRAM clock pins in the north and south rows, 40 to 60 um away, and
their outputs switch at 201.2 to 208.6 ps: the feed net's wire and its
eight added loads take about 80 ps, where ``flow/post_cts.tcl`` allows 45
ps for the buffer and nothing for the wire, and its one correction pass
found no better net. A feed choice that measures each candidate's delivered
arrival, or a feed of the SRAMs' own from an earlier net, would address it.

After r40 the first of these was tried once in the working tree, as a hook
of release 1.3 alone after ``flow/post_cts.tcl``: each SRAM clock buffer in
turn tried the eight candidate nets whose drivers switch nearest to the aim
less the delay that its present feed delivered, measured its SRAM clock
pin's arrival with each, and kept the nearest. The greedy choice did not
converge: the later buffers loaded the nets that the earlier ones had
taken, two buffers ended on a first-level net and six on the root gate's
own net at the west edge, and the SRAM clock pins arrived at 238.1 to 292.7
ps against an aim of 169.1 ps, behind the register mean of 249.1 ps. The
run was stopped at the tree stage and the hook was not kept. A choice that
weighs the eight feeds together, or a small tree of the SRAMs' own, is left
open. The scan-link crossings were not worked on.

Release 1.2 was withdrawn as a candidate (commit ff9581e): it missed its
power goal again, its compute chains differ by three flops where the
specification allows one, and its SRAM clock lead is under its bound.
``make signoff`` and ``make handoff`` no longer build it.

CI
--

``bash .ci/run`` in a clean clone of commit e33970c, with an emptied
environment (an empty HOME, and PATH and PDK_ROOT alone), ran beside r40
and gave ``15 passed, 0 failed`` in 365 s: the model's tests, the vector
check, release 1.0's and 1.1's function benches (release 1.1's with the
extra bench), the generator's check of ``bridge_reset.eco``, ``make
eco1-bridge-reset``, and the placement, placed equivalence, early sign-off
and floorplan checks of releases 1.0 and 1.3. The same in a clean clone of
commit 0e1324f, after the release run, gave ``15 passed, 0 failed`` in 464
s; the commits between change only documents, records, ``tools/README.rst``
and ``runs/signoff.csv``.

r40: the release run
--------------------

r40 built commit c5f5129 from a clean clone with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record FLOW_CORES=8

It took 6,683 s (1 hour 51 minutes, from 00:33 to 02:25, beside the CI
rehearsal and the working-tree runs) and ended with ``signoff: failed:
rel12-checks narrow-checks``:

.. code-block:: text

   SIGNOFF PASS portia_blw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS portia_blw_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   eco1-checks: every check passed
   SIGNOFF OPEN portia_blw_rel12 (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   rel12-checks: failed: rel12-check-floorplan rel12-scan-links rel12-scan-shift rel12-sram-lead
   SIGNOFF PASS portia_blw_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   narrow-checks: failed: rel12-scan-links rel12-sram-lead

The lock check has nothing to compare in a clone outside the project's
folder, and ``--record`` writes the figures instead of checking them; the
recorded rows of releases 1.1 to 1.3 in ``runs/signoff.csv`` are r40's,
and release 1.0's rows are unchanged. Release 1.2's floorplan check failed
with the chain trace of commit c5f5129, which stopped in a repeater tree;
the trace of commit 044dd07 reports its true chains, 1,047 to 1,050 flops,
which still fail its balance item. Release 1.2 was then withdrawn.

Every final DEF equals r39's byte for byte, and release 1.0's equals r36's:

.. code-block:: text

   1455ece18585e2604c8dd5eb3b400ef6a70eafe90a738d123d47d6beac07f7b7  release 1.0, build/flow
   600df43775d4b16f01a56d6b571741c90e5a59e628c81048a7f4c3281796708b  release 1.1, build/eco1/flow
   1b60abe3e0465faea68286e48e12a181997b98ddca3df52ea74d5ae7f7a41248  release 1.2, build/rel12/flow
   1905ae360fed4c2f53af0c114887905eb3cdbf1f64e87936087ee7a8de7c7cf4  release 1.3, build/narrow/flow

The README's figures of releases 1.1 and 1.3 are r40's. ``doc/layout.png``
is release 1.3's routed layout and ``doc/stacked_pair_narrow.png`` its
stacked pair, both drawn by r40; the second is byte for byte r36's.

Release sign-off of releases 1.1 and 1.3
----------------------------------------

``signoff run signoff/portia_blw_eco1.toml --release`` in the working tree,
on a release 1.1 database byte for byte r40's, gave:

.. code-block:: text

   PASS  faults       3 of 3 items passed
   SIGNOFF PASS portia_blw_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The same with ``signoff/portia_blw_narrow.toml`` on release 1.3's database,
byte for byte r40's, planted its eight faults and failed on one:

.. code-block:: text

   ERROR faults       7 of 8 items passed
           error narrow_sram_clock_late: the command fails without the fault: make[1]: *** [mk/rel12.mk:171: rel12-sram-lead] Error 1
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL portia_blw_narrow (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The SRAM-lead check already fails on the layout as built, so the fault that
delays the SRAM clock cannot be told from it. Release 1.3 is signed off by
its SIGNOFF PASS of r40, and its release sign-off stays failed while the
SRAM clock lead is under its bound.
