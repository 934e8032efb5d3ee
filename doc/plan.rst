Portia-BLW physical plan
========================

Portia-BLW is hardened flat on ASAP7 as one macro, and the SoC stacks four
copies in a column between the equalizers and the FEC. The behaviour is
fixed by the Portia-BLW specification and the ports and registers by the
interface description. This page derives the main sizes and margins of the
macro: the clocks, the port budgets, the memories, the outline and
floorplan, the power grid, scan and the sign-off corners.

The practice of fixing every register and bus width in a bit-true
fixed-point model before the RTL, and of matching the hardware against it
result by result, follows "MetaCore: An Application-Specific Programmable DSP
Development System" (section IV, design generation from the processor
specification) and the SensASIP platform paper (section 4.4, the bit-true
and cycle-true model ahead of the RTL configuration).

Clocks and corners
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 888 ps (1.125 GHz)
     - 10 ns
     - datapath, far tail, idle controller, compute half of the bridge
   * - ``mgmt_clk``
     - 4 ns (250 MHz)
     - 10 ns
     - packet node, registers, management half of the bridge

The two clocks are asynchronous. Setup uncertainty is 27 ps and hold
uncertainty 8 ps. Timing is signed off at SS (0.63 V, 100 C) with maximum
RC for setup, and at FF with minimum RC for hold, both with 5% on-chip
variation on cells and nets. In shift mode ``scan_en`` is held high and
both clocks run at 100 MHz.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, so the
budget inside the macro is the period less the outside delay and the setup
uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Inside budget
   * - ``eq_sample``, ``eq_idle_req`` (west)
     - 355 ps input
     - 888 - 355 - 27 = 506 ps to the first register
   * - ``dec_*`` (east, 15 fF)
     - 445 ps output
     - 888 - 445 - 27 = 416 ps from the last register
   * - ``pkt_*`` (north, south)
     - 2.0 ns input and output
     - 4000 - 2000 - 27 = 1973 ps
   * - ``scan_*``
     - 1.8 ns
     - 8.2 ns at 100 MHz

The specification allows 1.8 ns on the packet pins. Two stacked copies join
the south pin of one to the north pin of the other with a straight wire, so
the copy above spends its output delay and the copy below its input delay
within one period. The constraints set 2.0 ns on both, which makes the two
add up to exactly 4 ns, and the north and south pins are registered.

Memories
--------

Eight single-port fakeram7_128x64 macros (16.72 by 21.6 um, 361 um2 each,
2,889 um2 in all) hold the far tail. SRAMs 0 to 3 hold the used 16 bits of
four taps each and SRAMs 4 and 5 the fraction bytes of eight taps each, so
one address holds 16 taps and 128 addresses hold 2,048. SRAMs 6 and 7 hold
the decision history, 16 entries of 8 bits at an address. A frame of 256
cycles reads each tap address once on an even cycle and writes it back on
the following odd cycle, so the tap SRAMs are busy every cycle. The
2,048 products of a frame need 8 multiply-accumulates a cycle on average,
which 16 lanes give on the even cycles.

Decision-to-estimate loop
-------------------------

Decisions of group ``n`` are registered at edge ``n + 2`` and their sum at
``n + 3``. The newest near-tail product and the partial sum are added into
``A_0`` at ``n + 4``, and the estimate is rounded, saturated and loaded at
``n + 5``. Each of these cycles holds one adder or one small product, so the
loop fits 888 ps at SS with margin for the select chain of the DFE, which
holds five 4:1 selects in series after registered comparisons.

Outline and floorplan
---------------------

The outline is set at RTL freeze from 54% utilization: the standard-cell
area of the scan netlist plus the SRAM area, over the core area. It is about
twice as wide as tall, and its height is a whole number of M8 strap
pitches, so the power grid repeats when the macro is stepped vertically.

At 48 near-tail taps the scan netlist of run r06 has 7,155 um2 of standard
cells (7,593 flops counted as their scan twins) and the SRAMs 2,889 um2, so
the core needs 10,044 / 0.54 = 18,600 um2. The M8 straps repeat every 5.4 um,
and 18 pitches (97.2 um) give a die nearest twice as wide as tall:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 197.91 by 97.2 um (18 M8 strap pitches high)
   * - core
     - 195.75 by 95.04 um, 1.08 um inside the die
   * - utilization at the floorplan
     - 54.0%
   * - north SRAM row
     - SRAMs 0 to 3 at y = 74.52 um, x = 101.95, 132.67, 149.39 and 180.11 um
   * - south SRAM row
     - SRAMs 4 to 7 at y = 1.10 um, same x
   * - channels
     - 14 um between the facing pairs, the middle pair abutted

The rows end flush at the core's east edge, so that no short row is left
beside them, which puts their start 3 um west of centre rather than the
plan's 10 um. Each row sits within one M4 track of the core edge, so that
the SRAM pins fall on routing tracks.

The RTL is frozen at commit eef5c8f. Its synthesis has 46,175 cells
(46,167 standard cells and the 8 SRAMs), and the scan netlist 7,155.2 um2
of standard-cell area. The outline above, 197.91 by 97.2 um (19,237 um2),
was derived from that netlist by ``flow/outline.tcl`` and is written into
``flow/outline.mk``, which the flow reads in place of its own estimate. After
freeze an RTL change needs a reason from a report, a review or a failing
test.

The samples enter on the west edge and the decisions leave on the east, so
the slicer, loop unit, near tail and estimate form one cluster west of
centre, and the output registers sit at the east edge. The far tail
exchanges only a decision sum and an error sum with that cluster each cycle,
so its SRAMs form two rows of four along the north and south edges and its
lanes fill the band between them. Each row is two facing pairs: ``[S0 pins
east]`` channel ``[pins west S1][S2 pins east]`` channel ``[pins west S3]``,
with S1 and S2 back to back. A row is 4 x 16.72 + 2 x 14 = 95 um long, and
the 14 um channels are the narrowest that still get tap cells, and hold the
hold buffers that the SRAM inputs need. The north row holds tap SRAMs 0 to 3
and the south row tap SRAMs 4 and 5 and the history SRAMs 6 and 7.

The packet node, registers and bridge sit in the west third under the north
and south pins. The root clock gate and idle controller sit beside the
``clk`` pin on the west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - clocks, resets, ``scan_en``, ``eq_sample``, ``eq_idle_req``
     - M4, M6
   * - east
     - ``dec_symbol``, ``dec_error``, ``dec_valid``
     - M4, M6
   * - north
     - ``pkt_in_*``, ``scan_in`` (west third)
     - M5, M7
   * - south
     - ``pkt_out_*``, ``scan_out``, each at its north twin's x offset
     - M5, M7

Placement density
-----------------

Global placement spreads the standard cells to a target density of 0.62
(``PLACE_DENSITY``). The movable cells take 45.8% of the core area that the
SRAMs leave free, so packing them at the target leaves about 3,800 um2 of
that area empty in run r13. The netlist decides where the empty area falls.
The near tail is a transposed FIR of 48 taps. Each tap is tied to its
neighbours by its partial sum and by the decision history, a shift register
that feeds the coefficient updates, and tap 0 delivers the sum to the
estimate. In run r13 the chain runs south from tap 0 at x = 90 um, west
along the south edge, north along the west edge and back east along the north
edge, and taps 39 to 47 curl into an island in the middle of the ring. The
history register lines the inner side of the ring. No net pulls cells into
the space between the ring and the island, so it stays empty:

.. list-table::
   :header-rows: 1

   * - Gap (run r13)
     - Empty area
     - Extent
   * - U-shaped, west, south and east of the island
     - 620 um2
     - x = 23 to 75 um, y = 29 to 68 um
   * - notch north of the island
     - 120 um2
     - x = 43 to 64 um, y = 63 to 77 um

The database holds no placement blockage, halo or region, and after routing
the gaps contain only decap and filler cells and a few hold buffers. West of
the SRAM rows (x < 101 um) the cells of run r13 cover 4,385 um2 of 9,504 um2,
an average density of 0.46. The occupied 5 um bins sit at the target (median
0.60), and 2,300 um2 of bins are empty, close to the 2,430 um2 that packing at
0.62 leaves.

Neither sign-off figure depends on the gaps. Of the 200 worst hold endpoints
at FF in run r13, 197 are scan inputs fed straight from the previous flop of
their chain, 1.5 um away at the median and 8.6 um at most. On the worst path
(``u_near_tail.tap[2].partial[8]`` to ``u_near_tail.tap[3].state[14]``, +8.4
ps) the wire adds 0.3 ps, and the capture clock, which passes a clock gate,
arrives 10.5 ps after the launch clock once common-path pessimism is removed.
The hold repair after the tree stops at its 10 ps margin in the router's
timer, which sign-off reads as 8.4 ps. Spreading lengthens these links by a
few percent of a wire that costs under a picosecond. The static drop of 1.11%
is at the VSS pin of SRAM 3. The eight SRAMs have the largest drops (0.72 to
1.12%), while the standard cells reach 0.76% at the root clock buffer beside
the ``clk`` pin, where the tree hook fixes it, and at most 0.35% around the
gaps.

Placement run p1 took the netlist and outline of run r13 to the clock tree at
density 0.50, just above the 0.47 that the cells need. The gaps close, but the
hold repair has more to do:

.. list-table::
   :header-rows: 1

   * - Figure
     - r13, density 0.62
     - p1, density 0.50
   * - empty 5 um bins west of the SRAM rows
     - 2,300 um2
     - 575 um2
   * - median density of occupied bins there
     - 0.60
     - 0.49
   * - wire length after global placement
     - 197,418 um
     - 213,821 um
   * - placed setup WNS at SS, functional mode
     - 37.3 ps
     - 45.6 ps
   * - clock buffers and wire of ``clk``
     - 500, 13,894 um
     - 552, 15,888 um
   * - hold endpoints below the 10 ps margin after the tree
     - 1,346
     - 1,499
   * - worst hold slack after the tree, before repair
     - -47.3 ps
     - -47.7 ps
   * - hold buffers inserted after the tree
     - 2,113
     - 2,269
   * - utilization after the tree (with taps)
     - 56.9%
     - 57.3%

The density stays at 0.62. The gaps are spare area of the west cluster, the
hold margin is set by clock arrival on direct scan links and by the repair
margin, and the drop is set at the SRAM pins, which spreading does not move.
Run p1 was not routed or signed off, so its 8 ps of placed setup slack and its
effect on the drop at the SRAMs are unchecked. An estimate of the drop in the
router with default switching activity put the largest standard-cell drop of
both runs in the far tail's band near x = 138 um, not in the west cluster.

Power grid
----------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps,
and M8 and M9 straps joined through vias on M7, with the supply pins on M9.
M5 straps run over the SRAMs, whose supply pins are on M4, and fall in the
widest gap between the SRAM signal pins, so their via stacks leave the pins
reachable. M7 straps repeat every 10.8 um. At 21.6 um the east end of the
die had no VSS strap on M7 near an M9 strap, current ran along the narrow M8
straps, and the drop at SRAM 3 reached 2.35%. The static drop
limit is 2% of the supply on each rail. Sign-off adds 1.5 mW for each SRAM to
the SRAM Liberty's own clock energy, about 3 mW at 1.125 GHz, so the grid is
designed for nearly 4.7 mW an SRAM.

Clock tree and idle
-------------------

The root clock gate and the idle controller sit ahead of the tree, beside
the ``clk`` pin. The compute-clock insertion delay is bounded at 350 ps at
SS, SRAM clock pins included, so the clock buffers and every clock gate are
SLVT, the flops LVT, and the tree is built with an upper-metal wire model.
The SRAM clock pins are hung on the register tree. The flops ahead of the
root gate are balanced to the mean arrival like every other register, which
keeps ``eq_idle_req`` within the port-register skew bound and leaves about
500 ps for the root gate's enable.

Before the tree is built, the root gate, the idle controller and its
enable logic are fixed beside the ``clk`` pin, clock wires are modelled on
M5, and the SRAM clock pins are taken off the clock net. After the tree each
SRAM gets its own SLVT buffer, fed from the tree net whose arrival matches
the register mean. In run r13 the registers see the clock 202.7 ps after the
pin on average at SS, the 48 registers ahead of the root gate 7.3 ps from
that mean, and the SRAM clock pins 221.3 to 243.6 ps, within the 350 ps
bound. In run r08 the root gate's enable had 172.8 ps of slack at SS.

Idle is the compute clock stopped at the root while packets for other ports
are forwarded at full rate. Its standard-cell power is bounded at 15% of the
full load with all adaptation on, measured at SS, where leakage is highest.

Scan
----

Every flop is a scan flop with a synchronous reset. Eight chains run from
``scan_in`` to ``scan_out``: seven in the compute domain, balanced among
themselves, and one in the management domain, so no chain crosses domains,
and none ends on a synchronizer's first stage. In run r06 the compute chains
hold 1,046 or 1,047 flops each and the management chain 270. The ASAP7 scan
flop has only an inverted output, so every link inverts, and a chain's
output is its input inverted when its length is odd. The chains are stitched by
location after global placement. Every clock gate has its test enable on
``scan_en``, which gets a buffer tree.

Timing models
-------------

The macro is handed off with a Liberty model at each of SS, TT and FF, each
written in a session that holds only that corner's libraries, from the
routed database with its extracted parasitics and from the functional
constraints without ``set_driving_cell``, so that the clock port's driver is
not counted into every arc. The models are written with each input of a
gate timed alone, as the sign-off timer times them. The reset inputs are
bounded inside the macro by ``set_max_delay -ignore_clock_latency``, which
no Liberty arc carries, so their setup arcs come from a second model of the
same session with ideal clocks, each clock slewed as the tree slews it at
the capturing register. Every port arc then lies within 5 ps of the macro's
own timing (0.57 ps at worst in run r13).

Release 1.1 ECO
---------------

Release 1.1 adds the ESTIMATE_CLIPS status register as a functional ECO on
the routed database of release 1.0, which stays as released and buildable.
The patched RTL is synthesized with the release's own synthesis script. Flat
synthesis of the changed RTL restructures the whole netlist, so the changed
registers cannot be found by comparing structure: of 7,610 registers, 6,683
have fan-in cones that differ in structure between the two netlists. They are
found by function instead. The released routed netlist and the resynthesized
one are simulated together on 65,536 random patterns from matched registers,
ports and SRAM outputs, and a register or clock gate input whose value
differs is changed. The cone that the patch brings in stops at every net of
the released layout that has the same value and reads the same registers, so
existing logic is reused where it computes the same function, and the
equivalence check of the final netlist decides. The patch then holds:

.. list-table::
   :header-rows: 1

   * - Part
     - Registers or gates
     - Cells
   * - capture register's seven-way read multiplexer
     - ``u_domain_bridge.capture`` (16)
     - most of the logic copied
   * - status decode widened to 0x16
     - ``access_done``, ``access_status``, ``status_read``, ``status_waiting``, and the enables of the clock gates of ``access_rdata`` and ``status_index``
     - decode gates; the gates' enables are rewired, the gates kept
   * - clip count
     - 16 new registers on the snapshots' clock gates
     - incrementer and a hold multiplexer on each bit
   * - frame clip flag
     - 1 new register on a leaf of the root gate's tree
     - two gates, reading the estimate register's existing saturation select
   * - scan
     - the 17 new registers in the compute chains
     - none

Synthesis gives the count a clock gate of its own, and the patch
computation finds no released gate with an equal enable. The count therefore
goes on the gates of the other snapshots, whose enable (reset or boundary)
is high in every pattern in which the new one is, with a multiplexer that
holds each bit when the new enable is low. The patch computation, run before any layout of the ECO, gives 169
logic cells and 17 registers. Hold repair of the new paths at both corners is
allowed three cells a new register, so the estimate is 240 cells added, and
the ECO's sign-off configuration bounds the cells added at twice that, 480.
Every released cell keeps its place and size: released cells are locked in
legalization and marked don't-touch in repair, and only new cells move.

The compute chains are extended by inserting each new register ahead of a
flop of the shortest compute chain that has a flop within 100 um, so the
chains stay balanced. The released chains differ by one flop, and the bound
for the ECO is that spread plus one for every seven new registers, rounded
up, 4 flops. A new register is never the last of a chain, so no chain ends
on a new register or on a synchronizer's first stage.
