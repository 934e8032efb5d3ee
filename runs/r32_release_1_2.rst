r32: release 1.2
================

r32 built commit a6aeed7 from a clean clone with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record FLOW_CORES=8

It rebuilt release 1.0 from the RTL to GDS, signed it off and ran its own
checks, built the 1.1 ECO on that database and did the same, and then laid
out release 1.2 in ``build/rel12``, signed it off and ran its own checks.
``--record`` left the rows of releases 1.0 and 1.1 in ``runs/signoff.csv``
unchanged and added those of release 1.2.

Releases 1.0 and 1.1
--------------------

.. code-block:: text

   SIGNOFF PASS portia_blw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS portia_blw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Both final DEF files equal r22's byte for byte, and of the 106 and 111
figures of the two reports every one but the simulator's run time equals
r22's. Every own check of both releases passed again.

Release 1.2
-----------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 47.389 (at most 47)
   SIGNOFF OPEN portia_blw_rel12 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passes but the goal of 47.0 mW of workload power at TT, which
``signoff/pending`` lists. The frozen check finds no change of ports, pins,
pin order, outline or the M8, V8 and M9 layers against release 1.1's final
database. The final DEF equals that of r30, which the working tree built
with the same settings, so r30's and r33's figures are r32's.

The project's own checks on the release 1.2 database:

.. code-block:: text

   hold-cells: PASS 144 hold cells (limit 935)
   scan-shift: PASS chain lengths 1048 1049 1048 1049 1048 1049 1049 270 (chains 0-6 on clk, 7 on mgmt_clk), each flushed after exactly its length with its polarity, no chain crosses domains
   area-classes: PASS total 7429.39938 um2 of 49375 cells, sign-off's cell_area_um2 7429.39938 um2
   insertion: largest 287.3 ps at u_far_tail.history_data[57]$_SDFFE_PP0P_/CLK, limit 350.0 ps
   sram-lead: PASS the SRAM clock pins lead the register mean (255.0 ps) by 56.6 to 60.3 ps at SS (bounds 40 to 100 ps)
   scan-links: FAIL build/rel12/flow/results/asap7/portia_blw/base/placed.def is missing

The scan-link check reads the placed stitch from the placed DEF, which the
layout to GDS does not write: the working tree had it from an earlier
placement target. The check target now places the layout first (commit
cb1aee1), and on r32's database it then gave:

.. code-block:: text

   scan-links: PASS chain lengths 1048 1049 1048 1049 1048 1049 1049 270, 6752 links on the same leaf net, 289 crossings within 4.0 ps, 561 beyond it

The worst hold slack on a link is 7.6 ps at FF, at
``u_domain_bridge.cfg_copy[26]``, one of the pairs kept in order. The other
checks of r32's run passed:

.. code-block:: text

   check-liberty: pass (0 faults)
   stack: pass
   handoff-trial: pass (9 sessions)
   slvt-share: PASS SLVT 2343 of 49375 cells, 4.7% (limit 32%)
   utilization: PASS 55.5% (cells and SRAMs over the core; 55.9% with taps)
   idle-ratio: PASS 4.3% (limit 15%): standard cells idle 0.8212 mW over full load 18.8832 mW at SS 0.63 V 100 C
   full-power: PASS standard cells under full load 18.8832 mW (limit 19.1 mW) at SS 0.63 V 100 C
   idle-power: PASS standard cells idle 0.8212 mW (limit 0.9 mW) at SS 0.63 V 100 C
   xcheck: PASS rtl, synth, routed

The whole command took 103 minutes, and ended with ``signoff: failed:
rel12-checks`` for the scan-link check above. The same clone was then moved
to commit 90cf8a3, whose ``make rel12-checks`` places the layout first, and
the target ran again on r32's database without rebuilding any stage (10
minutes): ``rel12-checks: every check passed``, with the figures above.

Hold cells and power beside release 1.1
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Hold cells by class
     - r22, tree / global route / routed ECOs
     - r32, tree / global route / routed ECO
   * - scan link within a branch
     - 100 / 27 / 72
     - 2 / 10 / 0
   * - scan link across branches
     - 784 / 318 / 794
     - 15 / 26 / 8
   * - scan link from ``scan_in``
     - 14 / 6 / 1
     - 16 / 6 / 1
   * - SRAM input
     - 1,193 / 283 / 5
     - 6 / 0 / 0
   * - register to register
     - 0 / 48 / 4
     - 0 / 2 / 0
   * - port
     - 31 / 49 / 12
     - 18 / 31 / 3
   * - total
     - 2,122 / 731 / 888
     - 57 / 75 / 12

.. list-table::
   :header-rows: 1

   * - Power by class, mW
     - r22 at TT
     - r32 at TT
     - r22 at SS, full / idle
     - r32 at SS, full / idle
   * - registers
     - 6.403
     - 6.226
     - 7.480 / 0.247
     - 7.072 / 0.123
   * - clock tree
     - 4.072
     - 3.925
     - 4.760 / 0.444
     - 4.576 / 0.398
   * - hold cells
     - 0.244
     - 0.013
     - 0.254 / 0.011
     - 0.013 / 0.003
   * - other repair buffers
     - 0.780
     - 0.747
     - 0.907 / 0.088
     - 0.827 / 0.029
   * - logic
     - 5.680
     - 5.601
     - 6.702 / 0.432
     - 6.396 / 0.269
   * - standard cells
     - 17.180
     - 16.510
     - 20.103 / 1.222
     - 18.883 / 0.821

The threshold-voltage shares of r32's cells are 4.7% SLVT (the clock tree's
1,113 cells and 1,230 others), 23.1% LVT and 72.2% RVT, against 8.5%, 39.7%
and 51.8% in r22.

r33: the faults with ``--release``
----------------------------------

A release run plants the faults of the project's own checks. It was run on
the working tree's copy of r32's database at commit c94d3b6, which adds one
fault for the full-load bound:

.. code-block:: text

   signoff run signoff/portia_blw_rel12.toml --release --out build/signoff/rel12_release -j 4

   PASS  faults       6 of 6 items passed, 613 s
   SIGNOFF FAIL portia_blw_rel12 (not signed off): 29 passed; failed: goals, record; not applicable: antenna, rebuilt, levels

Each fault turned a passing check into a failing one: the moved pin
(``frozen:pins``, ``pkt_in_data[5]`` one M5 track east), 940 extra hold
cells (``hold-cells: FAIL``), a chain two flops longer (``the compute chains
differ by``), SRAM 0's clock buffer turned into a delay cell (``sram-lead:
FAIL``), and every logic cell turned SLVT (``idle-power: FAIL`` and
``full-power: FAIL``). ``--release`` allows no open item, so the missed
power goal fails it, and the record check needed the rows that r32 wrote
afterwards. ``--release`` is not claimed for release 1.2.

CI
--

``bash .ci/run`` in a clean clone of commit 38943a0 with an emptied
environment gave 13 passed, 0 failed in 18 minutes 21 seconds, with the
release 1.2 layout to placement (setup +36.5 ps at SS), its equivalence with
the patched RTL, its early sign-off run and its floorplan check.

Hold estimates of the repair stages on release 1.2
--------------------------------------------------

``make rel12-hold-agreement`` in the same clone compared each repair stage's
FF hold estimate with r32's sign-off, endpoint by endpoint, over the 1,024
endpoints under 20 ps:

.. list-table::
   :header-rows: 1

   * - Estimate (r32, FF)
     - Mean
     - 99th percentile
     - Largest optimistic difference
     - Stage margin
   * - placement (tree stage)
     - +1.53 ps
     - +11.06 ps
     - +30.01 ps, a scan link into ``u_far_tail.u_regressor.newer[432]``
     - 5 ps
   * - global routes
     - +0.57 ps
     - +5.83 ps
     - +13.34 ps, the kept pair into ``u_domain_bridge.cfg_copy[18]``
     - 8 ps
   * - extraction (routed ECO)
     - +0.35 ps
     - +1.43 ps
     - +2.38 ps, at ``u_input.error_sample[21]``
     - 8 ps

On the new layout the global-route estimate misses by up to 13.34 ps, more
than the 8 ps margin that r22 gave for it, and the placement estimate's 99th
percentile is 11 ps against the tree stage's 5 ps. The routed ECO, which
times the nets it leaves alone on its extraction (largest difference 2.38
ps), and sign-off's +6.9 ps at FF show that no endpoint was left under zero,
but a later layout should take its margins from this table rather than
r22's.
