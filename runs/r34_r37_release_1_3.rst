r34 to r37: release 1.3, the narrow derivative
==============================================

Release 1.3 lays out release 1.1's patched netlist in the narrow slot, an
outline of 148.122 by 129.6 um, with release 1.2's methods, in
``build/narrow``. r34 and r35 ran in the working tree, r36 is the release
run from a clean clone, and r37 planted the faults of the release's own
checks.

r34: first layout
-----------------

r34 placed and routed the derivative with the settings of the plan's
section on it, after the review of that section (D11 to D17): SRAM rows by
lane half (0, 4, 6, 1 north and 2, 5, 7, 3 south), M7 and M9 pitches fitted
to the core (10.312 and 20.659 um), and hold margins of 12, 14 and 14 ps.
The layout scripts were those of commit 111a5f4.

Placement and global route judged the floorplan before detailed routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (release 1.2)
     - r34
   * - wire length after global placement (HPWL)
     - 198,183 um
     - 190,126 um
   * - placed setup WNS at SS, functional mode
     - 36.5 ps
     - 38.5 ps
   * - global-route wire length, overflow
     - 326,601 um, 0
     - 320,593 um, 0
   * - worst setup slack after global-route repair (router)
     - +11.9 ps
     - +9.5 ps
   * - tree buffers of ``clk`` and ``mgmt_clk``
     - 729 and 33
     - 674 and 30

The tightest global-route area was 79% of what detailed routing can fill.
The layout from the netlist to GDS took about 11 minutes at 8 threads. Sign-off on the
routed database gave every check but one goal:

.. code-block:: text

   FAIL  goals        5 of 6 items passed
           setup_slack_ns: 0.01795 (at least 0.02)
   SIGNOFF FAIL portia_blw_narrow (not signed off): 27 passed; failed: goals, record

The worst endpoint at SS was ``u_far_tail.u_update.write_data[9]`` from
``u_far_tail.u_regressor.delay[897]`` at +17.9 ps. The routed ECO had read it
at +8.5 ps on its own extraction and left it alone, because its setup margin
was zero, and the threshold-voltage stage keeps only the endpoints above its
20 ps floor. Release 1.2 had met 20 ps without help (+24.2 ps).

r35: setup margin in the routed ECO
-----------------------------------

r35 gave the routed ECO a setup margin of 20 ps on its own extraction
(commit 3ccc270), from the same global-route database. The ECO resized 46
cells and inserted the same 50 hold cells, and brought the router's worst
setup slack from +8.5 to +20.3 ps. The threshold-voltage stage then swapped
13,576 cells (r34: 13,365) and kept the router's worst slack at +20.0 ps.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           pass die_area_um2: 19197 (at most 19237)
           pass cell_area_um2: 7462.3 (at most 7570)
           pass power_mw: 47.421 (at most 47.6)
           pass setup_slack_ns: 0.023897 (at least 0.02)

That sign-off run took only slack, power, IR and goals, so its goals check
reports the two bench figures as not measured. Every own check of the
release passed on r35's database (``make narrow-checks``).

A release run with ``--release`` on r35's database (commit 3904c12) planted
the eight faults of ``signoff/portia_blw_narrow.toml``: five failed their
check as they should, and three ended in errors of the fault entries
themselves. The outline faults had edited a DEF that the floorplan check
remade from the placement, and the released proportion bounds were planted
as a setting that the check did not read. Commit 3b3cdd0 plants the outline
faults in the placed DEF that the check reads and the released bounds as a
patch of the derivative's settings. A second such run, on the fixed faults,
was cut off by the machine's shutdown and left no result; r37 takes its
place.

r36: the release run
--------------------

r36 built commit 3b3cdd0 from a clean clone with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record FLOW_CORES=8

A first attempt at commit 3904c12 was cut off by the machine's shutdown
while it laid out release 1.2. The machine was replaced, and with it every
build folder of r15 to r35, so r36 ran again whole at 3b3cdd0, which
changes only the fault entries and the floorplan check's DEF argument. It
took 2 hours 59 minutes (13:15 to 16:14), with release 1.3 laid out beside
release 1.0, and ended with ``signoff: every step passed``:

.. code-block:: text

   SIGNOFF PASS portia_blw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS portia_blw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
           fail power_mw: 47.389 (at most 47) [open: 47.39 mW at TT (r30) against 47.0: ...]
   SIGNOFF OPEN portia_blw_rel12 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   eco1-checks: every check passed
   rel12-checks: every check passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS portia_blw_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   narrow-checks: every check passed

Release 1.2 is open on exactly its listed power row. ``--record`` left the
rows of releases 1.0, 1.1 and 1.2 in ``runs/signoff.csv`` unchanged and
added the 19 figures of release 1.3, which equal r35's. The final DEF files
could not be compared with those of r15, r22, r32 and r35, which were lost
with the earlier machine; the cut-off attempt had found release 1.0's equal
to r32's and release 1.3's equal to r35's, byte for byte. So that later
builds can be compared, the SHA-256 sums of r36's final DEF files are:

.. code-block:: text

   1455ece18585e2604c8dd5eb3b400ef6a70eafe90a738d123d47d6beac07f7b7  release 1.0, build/flow
   840ba8719c0ed6ebac9b741e67133569a9468c859c108c7d319746d220a69708  release 1.1, build/eco1/flow
   626e3f77bf6e916f9f3c7a0ba985c46392efc37669a0f1e6a5614e4087811997  release 1.2, build/rel12/flow
   f2f006141eb87f42550d58cd28e2795f8610b5311e64967e7c18335999e370be  release 1.3, build/narrow/flow

Release 1.2's own checks ran its placement's floorplan check, placed
equivalence and early sign-off run, which CI no longer runs (review finding
N4):

.. code-block:: text

   flow: timing func at SS without scan ports: setup WNS 36.5 ps, TNS 0.0 ps, 0 endpoints failing
   check: all passed
   SIGNOFF PARTIAL portia_blw_rel12 (not signed off): 5 passed; not run: ...
   rel12-checks: every check passed

Release 1.3's sign-off and own checks
-------------------------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           pass die_area_um2: 19197 (at most 19237)
           pass cell_area_um2: 7462.3 (at most 7570)
           pass power_mw: 47.421 (at most 47.6)
           pass setup_slack_ns: 0.023897 (at least 0.02)
   hold-cells: PASS 550 hold cells (limit 935)
   scan-links: PASS chain lengths 1048 1049 1048 1049 1048 1049 1049 270, 6774 links on the same leaf net, 259 crossings within 4.0 ps, 569 beyond it
   sram-lead: PASS the SRAM clock pins lead the register mean (234.9 ps) by 41.5 to 50.2 ps at SS (bounds 40 to 100 ps)
   insertion: largest 265.6 ps at u_far_tail.history_data[63]$_SDFFE_PP0P_/CLK, limit 350.0 ps
   check-liberty: pass (0 faults)
   stack: ss: setup margin 3187.5 ps in the 4000 ps management period on the joined packet paths
   stack: ss: hold slack 217.6 ps on the joined packet paths
   handoff-trial: pass (9 sessions)
   scan-shift: PASS chain lengths 1048 1049 1048 1049 1048 1049 1049 270 (chains 0-6 on clk, 7 on mgmt_clk)
   slvt-share: PASS SLVT 2211 of 49677 cells, 4.5% (limit 32%)
   utilization: PASS 55.6% (cells and SRAMs over the core; 56.1% with taps), outline derived at 54.0% (target 54% +- 1%)
   idle-ratio: PASS 4.2% (limit 15%): standard cells idle 0.7919 mW over full load 18.9413 mW at SS 0.63 V 100 C
   full-power: PASS standard cells under full load 18.9413 mW (limit 19.1 mW) at SS 0.63 V 100 C
   idle-power: PASS standard cells idle 0.7919 mW (limit 0.9 mW) at SS 0.63 V 100 C
   xcheck: PASS rtl, synth, routed

The floorplan check passed on the placement (width 148.122 um at most 150.0
um, 24 M8 pitches of height, 1.14 times as wide as tall within the
derivative's bounds of 1.0 to 1.3, a core of whole sites), as did the
placed equivalence with the patched RTL and the early sign-off run
(placed setup WNS 38.5 ps at SS in the functional mode, 341.7 ps in shift).

The worst paths at sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, functional, SS
     - +23.9 ps
     - ``u_far_tail.u_config.step_far[1]`` to ``u_far_tail.u_update.write_data[201]``
   * - setup, functional, TT
     - +263.7 ps
     - ``u_far_tail.u_config.step_far[1]`` to ``u_far_tail.u_update.write_data[137]``
   * - setup, functional, FF
     - +311.5 ps
     - ``u_output.dec_symbol[2]`` to the output ``dec_symbol[2]`` (register to register: +339.7 ps, ``eq_idle_req`` to the enable of clock gate 340)
   * - setup, shift, SS
     - +306.0 ps
     - ``u_domain_bridge.transfer_index[0]`` to ``u_domain_bridge.capture[1]``
   * - hold, functional, FF
     - +11.3 ps
     - ``eq_sample[49]`` to ``u_input.error_sample[49]``
   * - hold, functional, TT
     - +22.7 ps
     - ``u_domain_bridge.u_request_sync.stage1`` to ``stage2`` (scan input)
   * - hold, functional, SS
     - +37.7 ps
     - ``u_near_tail.tap[6].state[6]`` to ``u_near_tail.tap[6].state[5]`` (scan input)
   * - static IR drop
     - 1.08% (7.59 mV) on VSS, 0.84% (5.86 mV) on VDD
     - VSS at SRAM 1, north-east; VDD at SRAM 7

The largest drop lies at the VSS pin of SRAM 1, the north row's east end,
at 1.08% against the plan's estimate of about 1.1% (Portia-BLW physical
plan, section Release 1.3 narrow derivative, Power grid).

.. image:: ../doc/layout.png
   :width: 600
   :alt: the routed layout of release 1.3, SRAMs 0, 4, 6 and 1 in the north row and 2, 5, 7 and 3 in the south row

The stacked pair of the derivative, which ``make narrow-checks`` draws into
``build/narrow/stack/stacked_pair.png``, is committed as
``doc/stacked_pair_narrow.png``.

Hold estimates of the repair stages on release 1.3
--------------------------------------------------

``make narrow-hold-agreement`` in the same clone compared each stage's FF
hold estimate with r36's sign-off, endpoint by endpoint, over the 866
endpoints under 20 ps (review finding N3):

.. list-table::
   :header-rows: 1

   * - Estimate (r36, FF)
     - Mean
     - 99th percentile
     - Largest optimistic difference
     - Stage margin
   * - placement (tree stage)
     - +1.46 ps
     - +13.18 ps
     - +20.45 ps, a scan link into ``u_far_tail.tap_data[73]``
     - 12 ps
   * - global routes
     - +0.64 ps
     - +5.56 ps
     - +7.95 ps, the same endpoint
     - 14 ps
   * - extraction (routed ECO)
     - +0.35 ps
     - +1.87 ps
     - +3.46 ps, at ``u_input.group_valid``
     - 14 ps; threshold-voltage floor 4 ps

Sign-off hold at FF is +11.3 ps, so no endpoint was left under zero. The
global-route and extraction margins cover their stage's largest difference
on the derivative's own layout. The tree stage's 12 ps, taken from release
1.2's 99th percentile of 11.06 ps, lies under the derivative's own 13.18 ps:
by the plan's rule a later layout of this outline would take 14 ps there.

Release 1.2 against release 1.3
-------------------------------

Figures of r32 (release 1.2) and r36 (release 1.3), each from the run's
sign-off report or its own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32, release 1.2
     - r36, release 1.3
   * - outline
     - 197.91 by 97.2 um, 19,236.9 um2
     - 148.122 by 129.6 um, 19,196.6 um2
   * - utilization (cells and SRAMs over the core)
     - 55.5%
     - 55.6%
   * - routed wire length
     - 237,146 um
     - 229,793 um
   * - standard cells, routed
     - 49,375
     - 49,677
   * - standard-cell area
     - 7,429.4 um2
     - 7,462.3 um2
   * - hold cells, tree / global route / routed ECO
     - 57 / 75 / 12, 144 in all
     - 230 / 270 / 50, 550 in all
   * - of these: scan links within a branch, across branches, from a port
     - 12, 49, 23
     - 38, 273, 25
   * - of these: SRAM inputs, register to register, ports
     - 6, 2, 52
     - 81, 61, 72
   * - threshold-voltage shares of the cells, SLVT / LVT / RVT
     - 4.7% / 23.1% / 72.2%
     - 4.5% / 22.7% / 72.8%
   * - workload power at TT (SRAMs)
     - 47.39 mW (30.88 mW)
     - 47.42 mW (30.87 mW)
   * - standard cells at TT: registers, clock tree, hold cells, other repair, logic
     - 6.226, 3.925, 0.013, 0.747, 5.601 mW
     - 6.226, 3.959, 0.029, 0.777, 5.557 mW
   * - standard cells at SS, full load / idle
     - 18.88 / 0.82 mW, 4.3%
     - 18.94 / 0.79 mW, 4.2%
   * - setup slack, functional, SS / TT / FF
     - +24.2 / +211.8 / +271.4 ps
     - +23.9 / +263.7 / +311.5 ps
   * - setup slack, shift, SS
     - +302.3 ps
     - +306.0 ps
   * - hold slack, FF / TT / SS
     - +6.9 / +16.1 / +31.8 ps
     - +11.3 / +22.7 / +37.7 ps
   * - insertion delay at SS: register mean, largest, SRAM clock pins
     - 255.0, 287.3, 194.7 to 198.4 ps
     - 234.9, 265.6, 184.7 to 193.4 ps
   * - SRAM clock lead over the register mean (bounds 40 to 100 ps)
     - 56.6 to 60.3 ps
     - 41.5 to 50.2 ps
   * - static IR drop
     - 1.11% (7.8 mV)
     - 1.08% (7.6 mV)

The derivative keeps release 1.2's power within 0.07% and its cells within
1%. It holds 406 more hold cells than release 1.2, most of them on scan
links across clock branches and at SRAM data inputs, which the taller
outline's longer branches and the SRAM rows' new places reach with more
skew. They cost 0.016 mW at TT. Its clock tree is shorter at SS by 20 ps at
the registers, and its SRAM clock lead of 41.5 ps lies 1.5 ps above the
check's lower bound.

Against the plan's expected figures (Portia-BLW physical plan, section
Release 1.3 narrow derivative, Expected figures): the wire length fell 3.1%
(up to 5% expected), standard-cell area, workload power, the standard
cells' power at SS, setup slack and IR drop fell within their expected
ranges, and the largest insertion delay of 265.6 ps came under the
expected 270 to 290 ps. The hold cells, 550, came above the expected 250 to
450, within the bound of 935: the tree stage alone inserted 230, 163 of them
on scan links across clock branches, where the plan had counted endpoints
under the new margins on release 1.2's layout rather than the derivative's.

Hand-off checks of r36 at each corner
-------------------------------------

The lines above give the hand-off checks' verdicts and release 1.3's SS
figures. The per-corner figures of every release were read afterwards from
the reports and log that r36 left in its clone (``check_liberty.txt`` in
each release's views folder, and the stack and hand-off trial lines of the
``make signoff`` log). Nothing was run again for them.

.. code-block:: text

   release 1.1, build/eco1/views/check_liberty.txt
   ss: 636 of the model's 636 port arcs compared (608 in func, 28 more in shift), 0 in no mode
   ss shift: 636 arcs compared, 0 over 5 ps, worst -0.70 ps at scan_out[3] late fall clk
   tt shift: 636 arcs compared, 0 over 5 ps, worst -0.33 ps at pkt_out_end late rise mgmt_clk
   ff shift: 636 arcs compared, 0 over 5 ps, worst -0.25 ps at pkt_out_end late rise mgmt_clk

   release 1.2, build/rel12/views/check_liberty.txt
   ss shift: 636 arcs compared, 0 over 5 ps, worst -0.67 ps at dec_error[6] late rise clk
   tt shift: 636 arcs compared, 0 over 5 ps, worst -0.47 ps at dec_error[26] late rise clk
   ff shift: 636 arcs compared, 0 over 5 ps, worst -0.40 ps at dec_error[6] late rise clk

   release 1.3, build/narrow/views/check_liberty.txt
   ss shift: 636 arcs compared, 0 over 5 ps, worst +0.86 ps at mgmt_rst_n setup rise mgmt_clk
   tt shift: 636 arcs compared, 0 over 5 ps, worst +0.50 ps at mgmt_rst_n setup rise mgmt_clk
   ff shift: 636 arcs compared, 0 over 5 ps, worst -0.40 ps at dec_error[2] late fall clk

Each corner's report of each release compares 636 of the model's 636 port
arcs (608 in the functional mode and 28 more in shift mode). The shift line
of a corner covers the functional arcs too, and its worst is the corner's.

.. list-table::
   :header-rows: 1

   * - Figure (r36)
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - stacked pair: pins, M9 straps, M8 pitch
     - 28 of 28, 19 of 19, kept
     - 28 of 28, 19 of 19, kept
     - 28 of 28, 15 of 15, kept
   * - stacked pair: packet setup margin in 4 ns, SS
     - 3,306.2 ps
     - 3,279.6 ps
     - 3,187.5 ps
   * - stacked pair: packet hold, SS / TT / FF
     - 180.8 / 120.1 / 81.3 ps
     - 203.0 / 130.2 / 88.0 ps
     - 217.6 / 144.8 / 100.7 ps
   * - column of four: joined paths timed at each corner and mode
     - 84 of 84
     - 84 of 84
     - 84 of 84
   * - column of four: worst joined hold, SS / TT / FF
     - 180.8 / 116.0 / 79.1 ps
     - 152.2 / 94.7 / 61.6 ps
     - 170.1 / 112.8 / 76.8 ps

Release 1.2's worst SS arc of 0.67 ps and worst column hold of 61.6 ps at
FF are the figures that the integration notes give for r32, and release
1.1's worst SS arc of 0.70 ps equals r22's.

r37: the release bars on releases 1.3 and 1.2
---------------------------------------------

In r36's clone, on its databases and with the rows that its ``--record``
wrote, at the same commit:

.. code-block:: text

   signoff run signoff/portia_blw_narrow.toml --release --out build/signoff/narrow_release -j 8
   signoff run signoff/portia_blw_rel12.toml --release --out build/signoff/rel12_release -j 6

The two ran side by side and took 53 and 57 minutes. Sign-off plants each
fault in a copy of the project and runs the fault's command there.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 1209 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS portia_blw_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 47.389 (at most 47) [open: 47.39 mW at TT (r30) against 47.0: ...]
   PASS  faults       6 of 6 items passed, 1182 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL portia_blw_rel12 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

Release 1.3 passes the release bars. Each of its eight faults turned its
check from passing to failing: a die wider than 150 um (``check: FAIL die
width``), a die height off the M8 pitch (``check: FAIL die height``), the
released proportion bounds of 1.8 to 2.3 (``check: FAIL die is 1.14 times as
wide as tall``), extra hold cells (``hold-cells: FAIL``), a compute chain
longer than the others (``the compute chains differ by``), a late SRAM clock
(``sram-lead: FAIL``), and every logic cell turned SLVT, for idle and for
full load (``idle-power: FAIL``, ``full-power: FAIL``).

Release 1.2's six faults were planted in the clean clone this time, and each
turned its check from passing to failing, as r33's had in the working tree:
the moved pin (``frozen:pins``, ``pkt_in_data[5]`` one M5 track east), extra
hold cells, a longer chain, a late SRAM clock, and leaky cells at idle and
at full load. ``--release`` allows no open item, so release 1.2's verdict
under it is FAIL on its listed power row alone, and ``--release`` is still
not claimed for release 1.2.

Sign-off noted that the project is over 3 GB, so the fault copies leave out
349 built files of over 1 MB; each fault's command found what it needed,
since every fault ended on its check's own failure message.

CI
--

``bash .ci/run`` in a clean clone of commit 3b3cdd0 with an emptied
environment (an empty HOME, and PATH and PDK_ROOT alone) gave 13 passed, 0
failed in 1,069 s (17.8 minutes), while r36 ran beside it on the same
machine. It places releases 1.0 and 1.3 and runs their equivalence, early
sign-off and floorplan checks; release 1.3's placement took 92 s, its
equivalence 38 s, its early run 142 s and its floorplan check 13 s.

The same sequential CI in a clean clone of aa86add, the commit of these
records, on the machine with nothing else running, took 1,034 s to reach the
end of release 1.0's placed equivalence: its benches took 346 and 381 s and
its placement 172 s, about twice r36's figures, so the machine's speed
varies, and the run was on course for about 25 minutes. It was stopped
there. Commit 8cf90d3 runs the steps in three groups side by side, four
threads each: the function bench; release 1.0's placement and its checks;
release 1.1's bench followed by release 1.3's placement and its checks.
``bash .ci/run`` in a clean clone of 8cf90d3 with an emptied environment
then gave 13 passed, 0 failed in 925 s (15.4 minutes), with the benches at
357 and 379 s and release 1.3's placed steps at 155, 61, 279 and 39 s.

What stays open
---------------

- The tree stage's hold margin of 12 ps lies under the derivative's own
  99th percentile of 13.18 ps (section Hold estimates of the repair stages
  on release 1.3); sign-off hold is +11.3 ps at FF.
- The SRAM clock lead of 41.5 ps is 1.5 ps above the check's lower bound,
  and the standard cells' full load at SS of 18.94 mW is 0.16 mW under its
  bound: small changes to the tree or the logic can break either.
- 550 hold cells against the plan's expected 250 to 450.
- r36's final DEF files could not be compared with those of r15, r22 and
  r32 byte for byte (section r36); their SHA-256 sums are recorded above.
- Each whole sign-off run of releases 1.1, 1.2 and 1.3 runs the same bench
  and mutants of the patched design again.
