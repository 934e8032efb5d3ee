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

Release 1.2 layout
------------------

Release 1.2 lays out release 1.1's netlist again, in release 1.1's slot, to
recover the area and power that the hold cells, the clock tree and leakage
take. The outline, every pin and its layer, the pin order and the M8 and M9
grid stay exactly as in release 1.1, and the function and constraints do not
change. The placement, clock tree, scan order and repairs are new. The flow
of release 1.0 runs on the patched netlist in ``build/rel12``, with the
settings of ``flow/config_rel12.mk`` and ``mk/rel12.mk``, and a stage of its
own after the routed ECO swaps cells to a higher threshold voltage where the
slack allows it.

Baseline
~~~~~~~~

Release 1.1 as built by run r22 carries 3,741 hold cells, 306.3 um2 of its
7,722.6 um2 of standard cells. ``make rel12-baseline`` traces each to the
endpoints it serves and to the stage that inserted it (the first stage
database that holds its name):

.. list-table::
   :header-rows: 1

   * - Endpoint class (r22)
     - Tree stage
     - Global route
     - Routed ECO (1.0)
     - 1.1 ECO
     - Total
   * - scan link, both flops on one leaf net
     - 0
     - 0
     - 0
     - 0
     - 0
   * - scan link within a clock branch
     - 100
     - 27
     - 72
     - 0
     - 199
   * - scan link across branches
     - 784
     - 318
     - 792
     - 2
     - 1,896
   * - scan link from ``scan_in``
     - 14
     - 6
     - 1
     - 0
     - 21
   * - SRAM input (``wd_in``, ``addr_in``, ``ce_in``, ``we_in``)
     - 1,193
     - 283
     - 5
     - 0
     - 1,481
   * - register to register
     - 0
     - 48
     - 4
     - 0
     - 52
   * - port
     - 31
     - 49
     - 12
     - 0
     - 92
   * - total
     - 2,122
     - 731
     - 886
     - 2
     - 3,741

A branch is the part of the tree below one clock gate, or the ungated part.
Scan links take 2,116 cells and the SRAM inputs 1,481, of which 1,379 sit on
the 512 write-data pins. No cell serves a link between flops of one leaf net.
Routing and fill insert none.

.. list-table::
   :header-rows: 1

   * - Class (r22)
     - Cells
     - Area (um2)
     - Threshold voltage
   * - registers
     - 7,610
     - 2,774.7
     - LVT
   * - clock-tree buffers and gates
     - 878
     - 215.9
     - SLVT
   * - hold cells
     - 3,741
     - 306.3
     - RVT
   * - other repair buffers
     - 2,280
     - 165.5
     - 312 LVT, 1,199 RVT, 769 SLVT
   * - logic
     - 38,066
     - 4,260.2
     - 12,953 LVT, 22,305 RVT, 2,808 SLVT
   * - total
     - 52,575
     - 7,722.6
     - 39.7% LVT, 51.8% RVT, 8.5% SLVT

Sign-off's workload power of r22 at TT is 48.06 mW, of which 30.88 mW are
the SRAMs (their Liberty power and 1.5 mW each) and 17.18 mW the standard
cells. The idle-ratio check measures the standard cells at SS, 20.10 mW
under full load and 1.22 mW idle. In mW:

.. list-table::
   :header-rows: 1

   * - Class (r22)
     - TT internal
     - TT switching
     - TT leakage
     - SS full load
     - SS idle (leakage)
   * - registers
     - 5.818
     - 0.565
     - 0.021
     - 7.480
     - 0.247 (0.196)
   * - clock tree
     - 2.001
     - 2.034
     - 0.036
     - 4.760
     - 0.444 (0.312)
   * - hold cells
     - 0.168
     - 0.076
     - 0.001
     - 0.254
     - 0.011 (0.007)
   * - other repair buffers
     - 0.101
     - 0.669
     - 0.010
     - 0.907
     - 0.088 (0.080)
   * - logic
     - 2.759
     - 2.883
     - 0.039
     - 6.702
     - 0.432 (0.424)
   * - SLVT cells
     - 2.205
     - 2.705
     - 0.071
     - 6.006
     - 0.720 (0.588)
   * - LVT cells
     - 7.005
     - 1.874
     - 0.033
     - 10.522
     - 0.429 (0.378)
   * - RVT cells
     - 1.637
     - 1.648
     - 0.003
     - 3.575
     - 0.072 (0.052)

Idle power at SS is 83% leakage, and the SLVT cells give 59% of it. At TT
the hold cells take only 0.24 mW, because most of them sit on scan links,
which toggle with their flop's data, and leakage is 0.11 mW in all. The TT
power is internal and switching power of registers, clock tree and logic.

Hold estimates of the repair stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage that repairs hold judges slack with its own parasitics: the tree
stage with the placement estimate, the global-route stage with the global
routes, the routed ECO with its own extraction. ``scripts/hold_agreement.tcl``
times r22's final database at FF in the functional mode with each of the
three and compares every endpoint that has less than 20 ps of hold slack at
sign-off (3,733 endpoints). A positive difference means the stage saw more
slack than sign-off does:

.. list-table::
   :header-rows: 1

   * - Estimate (r22, FF)
     - Mean
     - Standard deviation
     - 99th percentile
     - Largest optimistic difference
     - Stage margin
   * - placement (tree stage)
     - +0.57 ps
     - 1.19 ps
     - +4.72 ps
     - +24.19 ps, at ``u_far_tail.tap_data[97]`` from ``scan_in[2]``; +11.76 ps on register paths
     - 5 ps
   * - global routes
     - +0.34 ps
     - 0.84 ps
     - +3.03 ps
     - +7.95 ps, same endpoint
     - 8 ps
   * - extraction (routed ECO)
     - +0.37 ps
     - 0.26 ps
     - +1.15 ps
     - +3.19 ps, at ``u_far_tail.u_sram3.u_macro/wd_in[7]``
     - 8 ps

The routed ECO is the last repair. It times the nets it leaves alone on its
own extraction, whose largest optimistic difference is 3.19 ps, but the nets
that its repair changes on global routes, whose largest difference is 7.95
ps, so its margin is 8 ps, and an endpoint that meets 8 ps there meets zero
at sign-off whichever way its nets were timed. The global-route stage takes
its own largest difference, 8 ps. The tree stage takes its 99th percentile: an endpoint that meets 5 ps after
the tree meets zero at sign-off in 99 cases of 100, and the two later stages,
each with a margin above its own largest difference, repair the rest with
fewer cells than a 25 ps margin on every endpoint after the tree would add.
The largest placement difference is one input port's wire, which the
placement estimate overrates. Release 1.0 used 10 ps at every stage. In
every stage the repair now inserts cells only at endpoints that miss the
margin, where by default it also pads endpoints that meet it.

With sign-off's own parasitics the router's timer agrees with sign-off
within 0.5 ps at every endpoint (mean 0.00 ps), so the differences above
come from the parasitic estimates alone. The router's extraction gives 11%
more wire capacitance than sign-off's.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM view asks 50 ps of hold on every input, and the hold uncertainty
adds 8 ps. A write-data pin is driven from a register's inverted output
through an inverter, about 36 to 43 ps after that register's clock at FF. In
r22 the SRAM clock pins arrived with the registers (19 to 41 ps after their
mean at SS in run r13), so each input missed by 15 to 25 ps and took two or
three hold cells. In release 1.2 each SRAM's clock buffer is fed from the
tree net whose arrival is ``SRAM_CLOCK_LEAD`` (80 ps at SS) ahead of the
register mean, traded against the wire to it at 0.5 ps a micron, as the
release 1.0 hook already chose its nets. The tree's delays at FF are 0.63
times those at SS (register mean 163.3 against 257.8 ps in r26), so a lead
of 55 ps at SS gives about 35 ps at FF, which covers the 15 to 25 ps and the
spread of the launching registers. The lead that the wire cost allows is
below the setting: 55.5 to 60.0 ps at SS in r28.

The lead costs the write side setup and gives the read side as much. At SS
in r22 the write side had 492 ps of setup slack at worst (``addr_in``), and
no endpoint's worst path started at an SRAM output. In r24, with a lead of
56 to 60 ps, the write side keeps 389.6 ps at worst (``we_in``, 122 ps less
than in r22, because its driver moved in the new placement as well), and
``addr_in`` 496.4 ps. Paths from the SRAM outputs lose the lead in hold at
FF, where they had 185.7 ps at worst in r22 and keep 133.3 ps in r24. The
SRAM pins arrive before the registers, so the insertion bound is set by the
registers. ``make rel12-sram-lead`` holds the lead at SS, as the routed
insertion check measures it, between 40 ps, below which the inputs need
hold cells again, and 100 ps, at which the paths from the SRAM outputs would
keep about 110 ps of hold at FF.

The clock-tree trial r24 placed and routed the patched netlist with the
lead and the clock tree below, without the scan re-stitch. Six hold cells
remain on the SRAM inputs (r22: 1,481). At sign-off's FF the worst SRAM
input hold slack is 23.3 ps (``wd_in``) and 41.2 ps (``addr_in``).

Clock tree
~~~~~~~~~~

The SRAM clock lead needs tree nets with an early arrival near the SRAM
rows. With release 1.0's tree settings (r27) the nets near the rows arrive
late, the hook found no net ahead of the mean within reach, and the SRAM
clock pins arrived 34 to 42 ps after the register mean. The paths from the
SRAM outputs into the multiply-accumulate lanes then missed setup by 15 ps
after the tree, and the tree stage's repair resized 9,589 cells and inserted
515 hold cells, most of them on the SRAM inputs. Release 1.2 therefore gives
the tree builder BUFx4 as the root buffer of every clock net, the nets of
the 339 clock gates among them, and keeps BUFx4, BUFx8 and BUFx12f for the
levels it adds. Of r22's 536 tree buffers 401 were BUFx12f, which took 2.5
of the 4.1 mW of clock power at TT. In r24 the tree has 109 BUFx12f, 57
BUFx8 and 604 BUFx4, its power at TT falls from 4.07 to 3.94 mW, and the SRAM
pins lead the mean by 56 to 60 ps.

The new tree is deeper: the register mean moves from 204.4 ps in r22 to
256.6 ps at SS in r28 (133.4 to 163.3 ps at FF between r22 and r26), and the
largest insertion delay from 218.8 to 289.0 ps, within the 350 ps bound.
The registers ahead of the root gate stay within 4 ps of the mean. The
macro's timing views carry the new latency, so a chip that balanced its
tree for release 1.1 must balance it again from release 1.2's views, as the
integration notes say. A first trial with BUFx4 and BUFx8 alone (r23)
reached 323.6 ps of insertion, too close to the bound. Run r25 grouped up to
30 sinks a leaf within 50 um instead of 20 within 40 um: the clock power
stayed at 3.94 mW and the tree stage inserted 1,282 hold cells against
r24's 939, so the clusters stay as in release 1.0.

Scan chains after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location after global placement as in release
1.0, and the floorplan check in CI reads that stitch. Once the tree is built,
``flow/scan_restitch.tcl`` orders each chain again from the tree as built.
Each chain keeps its flops, so the seven compute chains keep their lengths,
which differ by at most one flop, and no chain crosses domains. Every
synchronizer's first stage stays followed by its own second stage, as the
placed stitch left it. Within a chain the flops are grouped by leaf clock
net and ordered by location inside a group, and the groups are chained by
distance among those whose capture clock arrives at most
``SCAN_LINK_BOUND_PS`` after the launch clock at FF. The arrival difference
is the one that hold sees: the capture clock's late arrival less the launch
clock's early arrival, less the pessimism of their common part of the tree.
A link that no group within the bound can take is a crossing beyond it,
and each one is counted.

The bound is 4 ps. On release 1.0's placement, every link between flops of
one leaf net had at least 14.5 ps of hold slack before repair, and 4 ps is
the largest whole bound at which no placed link within it had less than 10
ps, so no link within the bound needs a cell at the tree stage's 5 ps margin
either. Bounds from 3 to 8 ps changed the hold cells of the tree stage by
less than 2%. Links that placement repair had
buffered, and links whose launching flop has less than 30 ps of setup slack,
stay as placed, and a link may reach further from a flop with more setup
slack, up to 40 um, because a long new link on a critical flop's output cost
55 ps of setup in a first trial.

In r26 the re-stitched chains have 6,752 links on a shared leaf net, 295
crossings within the bound and 555 beyond it, and 17,500 um of link wire.
``scripts/check_scan_links.tcl`` checks the final chains on the routed
layout with its parasitics at FF: lengths, spread, domains, first stages
and the crossings. It counts the crossings beyond the bound and fails above
600, r26's 555 rounded up to the next hundred, so that a change of the
re-stitch or of the tree that leaves more links beyond the bound is seen.

Leakage by slack
~~~~~~~~~~~~~~~~

After the routed ECO, on extracted parasitics, ``flow/recover_power.tcl``
moves cells with setup slack to spare to a higher threshold voltage (SLVT to
LVT to RVT) of the same footprint, so no cell moves and no wire changes. A
swap stays only where every path through the cell keeps at least 20 ps of
setup slack at SS in both modes and hold stays met at FF. Clock-tree cells,
clock gates and the root gate's enable path keep their threshold voltage,
because the insertion bound rests on them. Every swap is listed in
``reports/5_5_recover.rpt`` with its slack before and after.

Savings and goals
~~~~~~~~~~~~~~~~~

The release's goals are a quarter of release 1.1's hold cells (935), 2% less
standard-cell area (7,570 um2), 47.0 mW of workload power at TT, at least 20
ps of setup slack, and at SS at most 19.1 mW of standard-cell power under
full load and 0.90 mW idle. The breakdown gives each change its share:

.. list-table::
   :header-rows: 1

   * - Change
     - Hold cells
     - Area
     - TT power
     - SS idle
   * - SRAM clock lead
     - about -1,480
     - about -120 um2
     - -0.10 mW
     - small
   * - scan chains after the tree
     - about -2,000
     - about -160 um2
     - -0.10 mW
     - small
   * - hold margins per stage, missed endpoints only
     - the rest of the padding
     - 
     - 
     - 
   * - clock-tree root buffers
     - 
     - about -20 um2
     - -0.13 mW (r24)
     - none (r24: 1.21 mW)
   * - threshold voltage by slack
     - 
     - none
     - about -0.2 mW
     - about -0.35 mW

The estimate meets the hold-cell bound, the area goal and both bounds at SS,
the last two through the threshold swap, which removes most of the leakage
outside the clock tree. It does not meet the TT power goal. At TT the hold
cells take 0.24 mW and leakage 0.11 mW, and most of the standard cells'
17.18 mW is internal and switching power of the registers and the clock
tree, which the clock pins of 7,610 flops set. The estimate comes to about
47.5 mW, 0.5 mW over the goal, which is tried all the same.

Release 1.3 narrow derivative
-----------------------------

Release 1.3 is release 1.1's function in a second slot, a column at most
150 um wide in which a gateway chip stacks its four receiver ports between
the equalizers and the FEC. The netlist, constraints, modes and interfaces
are release 1.1's, and the layout uses release 1.2's methods: the SRAM
clock lead, the scan chains stitched again from the tree as built, repair of
missed hold endpoints only and the threshold-voltage stage after the routed
ECO. Its floorplan, pins, grid, placement, tree and scan order are its own.
The released slot (197.91 by 97.2 um) is not changed. The derivative is
built in ``build/narrow`` with the settings of ``flow/config_narrow.mk`` and
``mk/narrow.mk``, on top of release 1.2's.

Outline rule
~~~~~~~~~~~~

The derivative keeps the released rule of 54% utilization of the frozen
scan netlist's cells and SRAMs at the floorplan, a height of whole M8 strap
pitches (5.4 um) and a core width of whole 0.054 um sites. Its own rule
replaces "about twice as wide as tall": the die is at most 150.0 um wide and
takes the fewest whole pitches that fit that width. Its area can never
exceed the released 19,237 um2, since both are set from the same 10,044 um2
at 54%. ``flow/outline.tcl`` takes the width from ``OUTLINE_MAX_WIDTH``, and
the floorplan check takes the proportion's bounds from
``OUTLINE_ASPECT_MIN`` and ``OUTLINE_ASPECT_MAX``, which the released builds
leave at 1.8 and 2.3 and the derivative sets to 1.0 and 1.3.

.. list-table::
   :header-rows: 1

   * - M8 pitches
     - Die height
     - Core height
     - Core width at 54%
     - Die width
   * - 23
     - 124.2 um
     - 122.04 um
     - 152.442 um (2,823 sites)
     - 154.602 um, over 150
   * - 24
     - 129.6 um
     - 127.44 um
     - 145.962 um (2,703 sites)
     - 148.122 um
   * - 25
     - 135.0 um
     - 132.84 um
     - 140.076 um (2,594 sites)
     - 142.236 um

The die is 148.122 by 129.6 um (19,196.6 um2, 1.14 times as wide as tall),
the core 145.962 by 127.44 um, 1.08 um inside the die, and the utilization
at the floorplan 54.0%. ``flow/outline_narrow.mk`` holds it, written by
``flow/outline.tcl`` from the scan netlist at RTL freeze, which sets the
outline of every release. The patched netlist has 14 um2 more cells
(7,169.2 um2), so it fills 54.07% of that core.

Floorplan
~~~~~~~~~

The data flow is the released one: samples enter on the west edge, the
slicer, loop unit, near tail and estimate form a cluster near them, the far
tail exchanges a decision sum and an error sum with that cluster each cycle,
and the decisions leave on the east. The SRAMs keep their two rows along the
north and south core edges, each made of two facing pairs (``[A pins east]``
channel ``[pins west B][C pins east]`` channel ``[pins west D]``) with 14 um
channels, flush with the east core edge.

The rows are filled by lane. The far tail is sliced into 16 lanes, and lane
``e`` takes its tap's used 16 bits from SRAM ``e / 4``, its fraction byte from
SRAM ``4 + e / 8`` and its history entry from SRAM ``6 + e / 8``, and writes
the first two back. Lanes 0 to 7 therefore use only SRAMs 0, 1, 4 and 6, and
lanes 8 to 15 only SRAMs 2, 3, 5 and 7. In the released slot the rows hold
SRAMs 0 to 3 and 4 to 7, so every lane reaches both rows across the 51.8 um
band. In the narrow slot the band is 84.2 um tall, and a lane that reached
both rows would carry its buses at least that far. The north row holds SRAMs
0, 4, 6 and 1 from west to east and the south row SRAMs 2, 5, 7 and 3, so
that each half of the lanes faces one row across half the band. Within a row
the used parts of lanes 0 to 3 (SRAM 0) and their fraction bytes (SRAM 4)
share the west channel, and those of lanes 4 to 7 (SRAM 1) and the history
entries (SRAM 6) the east channel. ``SRAM_ROWS`` gives the rows to
``flow/macros.tcl`` and to the floorplan check, and the released builds keep
0 to 3 north and 4 to 7 south. The script finds the core edges and the SRAMs
by query:

.. list-table::
   :header-rows: 1

   * - Item
     - Released slot
     - Narrow slot
   * - north row
     - SRAMs 0, 1, 2, 3 at y = 74.52 um
     - SRAMs 0, 4, 6, 1 at y = 106.87 um
   * - south row
     - SRAMs 4, 5, 6, 7 at y = 1.10 um
     - SRAMs 2, 5, 7, 3 at y = 1.10 um
   * - SRAM x positions
     - 101.95, 132.67, 149.39, 180.11 um
     - 52.16, 82.88, 99.60, 130.32 um
   * - band between the rows (far-tail lanes)
     - 95.0 by 51.8 um
     - 95.0 by 84.2 um
   * - core west of the rows (datapath cluster, packet node)
     - 100.9 by 95.0 um (9,587 um2)
     - 51.1 by 127.4 um (6,510 um2)

In r13 the west cluster held 4,385 um2 of cells west of the rows, which at
the placement density of 0.62 needs 7,070 um2, so about 350 um2 of cells
spill into the west end of the band. The far-tail lanes, about 2,770 um2 of
cells, had 4,900 um2 of band in the released slot and have 8,000 um2 here.
Each SRAM moves 128 bits a cycle through its channel edge. With a half of
the lanes in each half of the band, a lane's buses cross about a quarter of
the band (21 um) to its row, against half of the released band (26 um) to
the farther row, so the buses are expected no longer than in release 1.2.
The adder tree that sums the 16 products, and the address and control of
the tap SRAMs, still span both rows.

Pins
~~~~

``flow/pins.tcl`` places every pin from the die's own size, so the edges,
layers and order are the released ones:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Narrow slot
   * - west
     - ``eq_sample``, ``clk``, ``eq_idle_req``, ``rst_n``, ``scan_en`` at a
       0.48 um pitch; ``mgmt_clk``, ``mgmt_rst_n`` 4 um above
     - ``eq_sample[49]`` at y = 77.28 um down to ``eq_sample[0]``, ``clk``
       at y = 65.28 um, beside the root gate
   * - east
     - ``dec_symbol``, ``dec_error``, ``dec_valid`` lane by lane from the north
     - from y = 76.8 um down, 0.48 um pitch
   * - north and south
     - ``pkt_in_*``, ``scan_in`` and their twins ``pkt_out_*``,
       ``scan_out`` at the same x, layer and width, 1.2 um pitch
     - x = 11.85 to 44.25 um, in the west third (49.37 um)

The stacking pitch is the die height, 129.6 um. A stacked pair joins each
south pin to its twin by a straight vertical wire, as in the released slot.

Power grid
~~~~~~~~~~

The die height is 24 M8 pitches, so the M8 straps continue across the seam
of a stacked pair. In the released slot the last M7 VDD strap lies 0.75 um
and the last M9 VSS strap 0.35 um inside the core's east edge, over the east
ends of SRAMs 3 and 7, and the worst drop (1.11% in r32) is at the VSS pin
of SRAM 3. At the released pitches of 10.8 and 21.6 um the narrow core
would end 10.1 um past its last M7 VSS strap and 14.6 um past its last M9
VSS strap, so the VSS current of the two east SRAMs would run along M6 and
M5, the case that gave 2.35% in a released trial. ``flow/pdn.tcl`` therefore
fits both pitches to the core's width by query: the smallest number of
pitches no wider than 10.8 and 21.6 um that keeps the outer straps at the
released distances from both core edges. The released core gives exactly
10.8 and 21.6 um, and release 1.0's floorplan is unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Released slot
     - Narrow slot
   * - M7 pairs (VSS, VDD)
     - 10.8 um, 18 pairs
     - 10.312 um, 14 pairs
   * - M9 straps (VSS, VDD)
     - 21.6 um, 10 VSS and 9 VDD
     - 20.659 um, 8 VSS and 7 VDD
   * - outer straps
     - VSS 1.0 um inside the west edge, VDD (M7) 0.75 um and VSS (M9) 0.35 um inside the east edge
     - the same

The denser M7 pitch takes 10.6% of the M7 tracks against 10.1%. The drop is
expected near the released 1.11%, set at the SRAM pins. Sign-off takes 1.5
mW for each SRAM on top of the SRAM view's own clock energy, about 3 mW at
1.125 GHz, so each SRAM draws about 4.7 mW, as in the released slot. Each
SRAM now sits under one or two M9 straps of each rail, and the drop within
an SRAM is set by its M4 rails and the M5 straps that cross them, which do
not change. Sign-off's IR check measures it on the routed layout.

Clock tree, SRAM lead and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root gate and idle controller are fixed beside the ``clk`` pin at mid-
height on the west edge, as before. The tree is release 1.2's (BUFx4 roots,
SLVT buffers, 20 sinks a cluster within 40 um, 40 ps skew target). From the
root the farthest register lies about 146 + 64 = 210 um away in Manhattan
distance, against 196 + 48 = 244 um in the released slot, so the insertion
delay is expected at or below release 1.2's 287.3 ps (r32), within the 350
ps bound.

The SRAM clock pins get a small tree of their own
(``flow/sram_clock_tree.tcl``). Release 1.2's choice of a feed net for each
SRAM by its driver's arrival put all eight SRAM clock buffers of the narrow
layout on one net near the core's centre, 40 to 60 um from the rows, whose
wire and loads took about 80 ps that the choice did not see (run r39). The
tree has a BUFx12f beside each SRAM clock pin, since the pin's 25 fF took a
BUFx4 55 ps at SS, a BUFx12f for each row beside the pin nearest the row's
middle, and a root buffer beside the register-tree net that feeds it. The
feed and the root buffer's size (BUFx4 to BUFx12f) are chosen together, by
the mean arrival that they give the SRAM pins with placement parasitics,
nearest 80 ps (``SRAM_CLOCK_LEAD``) ahead of the register mean at SS. The
nets tried are those of the tree below the root gate that pass no other
clock gate and no inversion, so the SRAM clocks stop with the registers'
when the port sleeps. Only nets that switch at least 60 ps ahead of the aim
are tried, since three buffers take at least that. The lead that the routed
layout keeps is checked pin by pin between 40 and 100 ps at SS, as in
release 1.2. The choice takes the mean of the eight pins, so it relies on a
feed about as far from both rows as the root gate at mid-height on the west
edge is. A feed near one row would set that row's pins apart by the wire
between the rows, and the pin-by-pin check would show it.

The eight chains are stitched by location after global placement and again
from the tree as built, with the 4 ps link bound and the crossing limit of
release 1.2. Seven compute strips share the 148 um core, about 21 um each,
and a leaf net's flops spread over up to 40 um, so with release 1.2's
re-stitch most leaf nets fell into two or three chains, and each share cost
its chain a crossing. Release 1.3's re-stitch therefore deals the compute
chains out again as strips of whole leaf nets (``SCAN_RESTITCH_REGROUP``),
west to east by each net's mean x, and splits a net only at a strip's edge.
A synchronizer's first stage with its second, and a link that placement
repair buffered, are units that are never split: a strip's edge takes whole
units from the west part of the net up to the chain's exact length. Each
chain keeps its placed length, so the lengths and the inversion at each
``scan_out`` stay those of the placed stitch. Only links that placement
repair buffered stay as placed. A flop with less than 30 ps of setup slack
can then get a new link, which the reach rule of the re-stitch limits: a
new link from a flop with ``s`` ps of setup slack may reach min(40, (s -
20) / 2) um, and always the nearest unit left, so a flop under 30 ps takes
its nearest unit or one within 5 um. The nearest unit can still lie farther
when such a flop ends its leaf net's group, so sign-off's setup check is
what holds these links.

Hold margins
~~~~~~~~~~~~

The margins come from release 1.2's own comparison of each repair stage's
hold estimate at FF with sign-off (r32, 1,024 endpoints under 20 ps), by
the rule of release 1.2: the tree stage takes the 99th percentile of its
placement estimate, which the later stages back up, and the global-route
stage and the routed ECO take the largest optimistic difference of the
global routes, because the ECO times the nets that it changes on global
routes. Each is rounded up to the next whole picosecond. The
threshold-voltage stage judges hold on its own extraction and keeps its
floor of 4 ps, above r32's largest difference of 2.38 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - r32 figure
     - Margin (release 1.2)
   * - after the tree
     - placement
     - 99th percentile +11.06 ps
     - 12 ps (5 ps)
   * - global route
     - global routes
     - largest +13.34 ps
     - 14 ps (8 ps)
   * - routed ECO
     - global routes for changed nets, extraction (largest +2.38 ps) for the rest
     - largest +13.34 ps
     - 14 ps (8 ps)

``make narrow-hold-agreement`` repeats the comparison on the derivative's own
signed-off database, and sign-off's hold at FF must stay at or above zero.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r32)
     - Release 1.3 expected
   * - routed wire length
     - 237,146 um
     - up to 5% less: the lanes' buses reach one row each, and the die is
       50 um narrower
   * - tree buffers (``clk`` and SRAM buffers)
     - 762 and 8
     - about the same for ``clk``, the sink count is unchanged; 11 SRAM
       buffers in their own tree
   * - insertion delay at SS
     - 287.3 ps
     - 270 to 290 ps
   * - hold cells
     - 144
     - 250 to 450, within the 935 bound
   * - standard-cell area
     - 7,429.4 um2
     - 7,450 to 7,500 um2, against the 7,570 um2 goal
   * - workload power at TT
     - 47.39 mW
     - 47.4 to 47.5 mW, against the 47.6 mW goal
   * - standard cells at SS, full load and idle
     - 18.88 and 0.82 mW
     - about the same, against 19.1 and 0.90 mW
   * - worst setup slack at SS
     - +24.2 ps
     - at least the threshold stage's 20 ps floor
   * - IR drop
     - 1.11%
     - about 1.1%, against 2%

On r32's final database, each stage's own estimate puts 14 endpoints under
12 ps after the tree, 76 under 14 ps on global routes and 87 under 14 ps on
the ECO's extraction, scan links and input ports almost all, against 0, 1
and 2 under release 1.2's margins. Padding those takes one or two cells
each on top of release 1.2's 144. Each hold cell adds about 0.09 um2 and,
by r32's figure of 13 uW for 144 cells at TT, about 0.09 uW, so the larger
margins cost little area and power. The power goal of 47.6 mW keeps release 1.2's recovery
within 0.5%.
