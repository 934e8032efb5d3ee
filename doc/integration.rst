Portia-BLW integration notes
============================

Portia-BLW is the baseline wander canceller and slicer of one 10GBASE-T1
receiver port, hardened flat on ASAP7 with eight fakeram7_128x64 SRAMs. Two
releases are handed off, with the same function, ports, pin order,
constraints and modes: release 1.1 for the released slot, a macro of 197.91
by 97.2 um, and release 1.3 for the narrow slot, a macro of 148.122 by
129.6 um. The chip places four copies in a column between the equalizers
and the FEC. The copies are joined by abutment, so that the packet stream
and the scan chains pass from the south pins of one copy into the north pins
of the next with no wire of the top. Behaviour is given in the Portia-BLW
specification, ports and registers in the Portia-BLW interface, and the
floorplan, power grid and clock tree in the Portia-BLW physical plan. This
page describes release 1.1 unless a section names release 1.3. Figures of
the layout come from run r42 and are collected in the last section.

Release 1.1, the released slot
------------------------------

Release 1.1 is built as an ECO on the routed database of release 1.0, the
frozen base of the ECOs, which is not handed off. It has the ESTIMATE_CLIPS
status register at address 0x16, and its domain bridge answers a status
read caught by a compute reset OK only with the snapshot captured for it,
or UNAVAILABLE (specification, section Domain bridge). ``make handoff``
writes its views into ``build/eco1/handoff`` with a ``SHA256SUMS`` file. Its
register clock mean is 204.5 ps at SS, 157.9 ps at TT and 133.5 ps at FF
(sign-off ``clocks``, run r42).

Release 1.3, the narrow slot
----------------------------

Release 1.3 serves a chip that stacks its four ports in a column at most 150
um wide. It has the function, ports, pin edges, pin layers, pin order,
constraints and modes of release 1.1, in an outline of its own. ``make
handoff`` writes its views into ``build/narrow/handoff``, beside those of
the released slot, with the same files and the same description as below.

.. list-table::
   :header-rows: 1

   * - Item
     - Released slot (release 1.1)
     - Narrow slot (release 1.3)
   * - outline
     - 197.91 by 97.2 um (18 M8 pitches)
     - 148.122 by 129.6 um (24 M8 pitches)
   * - stacking pitch
     - 97.2 um
     - 129.6 um
   * - ``clk`` pin, west
     - y = 49.07 um
     - y = 65.29 um
   * - ``eq_sample[49]`` to ``eq_sample[0]``, west
     - y = 61.07 to 35.63 um
     - y = 77.26 to 51.85 um
   * - ``dec_symbol[9]`` to ``dec_error[0]``, east
     - y = 60.59 to 36.59 um
     - y = 76.81 to 52.81 um
   * - ``pkt_*`` and scan twins, north and south
     - x = 15.83 to 48.21 um
     - x = 11.87 to 44.24 um
   * - M9 supply straps (pins)
     - VSS and VDD every 21.6 um
     - VSS and VDD every 20.659 um
   * - register clock mean at SS (FF), sign-off ``clocks``
     - 204.5 ps (133.5 ps), run r42
     - 221.6 ps (139.4 ps), run r42

The pin order file lists the same pins in the same order on each edge, and
only the offsets change. Within the narrow column each copy's south pins
meet the next copy's north pins at the same x, as in the released slot. The
register clock of release 1.3 arrives about 17 ps later at SS than release
1.1's (6 ps at FF), so a chip tree must be balanced from release 1.3's own
models. Scan patterns must be generated from release 1.3's netlist, because
its chains hold other flops in another order. The SRAM clock pins have a
small tree of their own and lead the register mean by 65.9 to 71.4 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure of release 1.3 (run r42)
     - Value
     - Source
   * - Compute-clock insertion delay, SS
     - 220.4 ps mean at the registers, 247.0 ps at most, 149.0 to 154.5 ps at the SRAM clock pins (bound 350 ps)
     - ``make narrow-checks`` (insertion)
   * - Register clock mean at SS, TT and FF
     - 221.6, 168.2 and 139.4 ps
     - sign-off ``clocks``
   * - Liberty models against the macro's own timing
     - 636 of 636 port arcs compared at each corner, within 0.70 ps at SS, 0.40 ps at TT and 0.48 ps at FF
     - ``make narrow-checks`` (check-liberty)
   * - Stacked pair, packet paths at SS
     - 3,285.6 ps of setup margin in the 4 ns period, 252.2 ps of hold
     - ``make narrow-checks`` (check-stack)
   * - Hand-off trial, column of four, worst joined hold
     - 72.4 ps at FF (``scan_out[6]`` into the next copy's ``scan_in[6]``)
     - ``make narrow-checks`` (handoff-trial)
   * - Static IR drop of the macro, workload
     - VSS 1.09% (7.6 mV, at SRAM 1), VDD 0.84% (5.9 mV, at SRAM 6), of 0.7 V
     - sign-off ``ir``
   * - Power, workload, TT
     - 47.48 mW, 30.88 mW of it in the SRAMs (an estimate)
     - sign-off ``power``
   * - Standard cells at SS, full load and idle
     - 19.00 mW and 0.81 mW
     - ``make narrow-checks`` (idle-ratio)

Hand-off views
--------------

``make handoff`` writes the views from the final routed database of each
release that is handed off.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Rests on
   * - ``portia_blw.gds``
     - layout with the kit's standard cells merged
     - the kit has no layout of the SRAM, so the eight SRAM cells are empty
   * - ``portia_blw.lef``
     - abstract: outline, signal pins on M4 to M7, VDD and VSS on M9, obstructions on M1 to M9
     - the routed database
   * - ``portia_blw_{ss,tt,ff}.lib``
     - timing models, one a corner
     - the routed netlist and its parasitics, the functional constraints without ``set_driving_cell``, the kit's cell libraries of the corner, and the SRAM's typical view at every corner, derated by 10% each way
   * - ``portia_blw_{ss,tt,ff}.spef``
     - parasitics, for flat timing of the top
     - the routed database, extracted with the kit's one set of extraction rules
   * - ``portia_blw.v``
     - routed netlist, without fill and tap cells
     - the routed database
   * - ``portia_blw.pins``
     - pin order (see Pin order file)
     - the abstract
   * - ``portia_blw.func.sdc``, ``portia_blw.shift.sdc``
     - the macro's constraints of each mode, with the shared part written in
     - port delays counted from the clock arrival at one register whose arrival at SS lies at the mean of its clock's registers, the register named in each file

The models are written in the functional mode at each corner, and each also
carries the setup arcs of ``scan_in[0]`` to ``scan_in[6]`` from a second
model written in the shift mode at the same corner, because the functional
constraints cut that setup. The late arcs of ``scan_out[0]`` to
``scan_out[6]`` are in the models, cut in the functional mode and timed in
the shift mode. ``scan_en`` is a constant in both modes and has no arc.

The clock-to-output tables of the models hold the arrival without the 5%
on-chip-variation derate, while the setup and hold tables include it. A top
must therefore apply its cell derate to the macro instances as to its own
cells. A top that set their derate to 1.0 would read the joined hold paths
of a column up to 12 ps optimistic, the most on the compute scan chains (FF,
models of run r14 against a flat column of four routed netlists). With the
derate applied, the models and the flat column agreed within 1.1 ps on all
84 joins of that comparison. A flat run of a column must join the two
copies' port wires at each seam: read one copy's SPEF at a time, a seam net
keeps only its driving half, and hold at the seam then reads up to 53 ps
pessimistic.

The kit's SRAM has a typical Liberty view only. Every slack on an SRAM path
at SS and FF, the SRAM power and the IR drop that follows from it are
therefore estimates. Sign-off adds 1.5 mW for each SRAM to the view's own
clock energy.

Stacking
--------

The macro is stepped vertically at its height, 97.2 um (release 1.3: 129.6
um), which is 18 (24) pitches of the M8 straps, in the same orientation. Each north pin meets its south
twin at the same x offset, layer and width (``pkt_in_*`` meets ``pkt_out_*``
and ``scan_in[i]`` meets ``scan_out[i]``). The M9 supply straps meet end to
end at the same x and width, and the M8 straps, which run east-west, keep
their 5.4 um pitch across the seam. The stack check of ``make eco1-checks``
and ``make narrow-checks`` places two copies this way from the abstract,
checks the pins and straps, and times the joined packet paths through the
models.

The top drives the north pins of the northernmost copy and takes the south
pins of the southernmost: ``pkt_in_*`` and ``scan_in`` in, ``pkt_out_ready``
in, and the other ``pkt_out_*`` signals and ``scan_out`` out. Every west and
east pin of every copy (clocks, resets, ``scan_en``, ``eq_*`` and ``dec_*``)
is connected by the top, copy by copy.

Clocks
------

``clk`` (1.125 GHz) and ``mgmt_clk`` (250 MHz) are asynchronous and enter on
the west edge. The models carry the macro's clock insertion delay in their
setup and clock-to-output arcs, so the chip's tree balances the four ``clk``
pins against each other and against the equalizer and FEC registers. Port
budgets inside the macro count from the mean clock arrival at its
registers. The insertion delay at SS is given in the table of layout
figures.

Resets
------

``rst_n`` and ``mgmt_rst_n`` are asynchronous, active low, and each enters a
two-flop synchronizer in its own domain. The synchronized compute reset
enters a second two-flop synchronizer on ``mgmt_clk``, through which the
management side learns of it. Every register has a synchronous reset, so
both clocks must run while a reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizers
     - Minimum low time
   * - ``rst_n``
     - two flops on ``clk``, then two flops on ``mgmt_clk`` for the management side
     - four ``mgmt_clk`` cycles (16 ns)
   * - ``mgmt_rst_n``
     - two flops on ``mgmt_clk``
     - two ``mgmt_clk`` cycles (8 ns)

The compute domain needs ``rst_n`` to be sampled low at one edge of ``clk``
only. The management side, however, must see the synchronized compute reset
at an edge of ``mgmt_clk`` to send the configuration again, and a pulse
shorter than a management period can fall between its edges. Four cycles
cover that with margin. The management synchronizer has no reset of its own
and must sample ``mgmt_rst_n`` low at one edge with setup and hold met,
which a low time longer than one period ensures at any phase. At power-up
``mgmt_rst_n`` must be low before ``rst_n`` is released, and releasing both
together is the normal case.

The sequences below follow from the clock control and the domain bridge.
The compute-side counts are also the expected outputs of the reset_core and
saturation runs. Edge ``a`` is the first edge of the reset's own clock that
samples it low and edge ``b`` the first that samples it high.

.. list-table::
   :header-rows: 1

   * - Edge
     - At the ports and in the macro
   * - ``clk`` edge ``a + 2``
     - ``dec_valid`` low, with the root gate open for the whole reset
   * - ``clk`` edge ``b + 2``
     - edge 0 of the datapath
   * - ``clk`` edge ``b + 6``
     - ``dec_valid`` high with group 0, if ``eq_idle_req`` is low
   * - 33 to 38 ``clk`` edges after edge 0
     - the configuration sent again by the management side is captured, and adaptation is allowed from the first frame boundary (edge 256)
   * - ``mgmt_clk`` edge ``a + 2``
     - ``pkt_in_ready`` and ``pkt_out_valid`` low, and a packet in progress is dropped
   * - ``mgmt_clk`` edge ``b + 2``
     - ``pkt_in_ready`` high
   * - ``mgmt_clk`` edge ``b + 3``
     - first word accepted
   * - ``mgmt_clk`` edge ``b + 7``
     - the default configuration is sent, is captured by the compute side at the third or fourth ``clk`` edge after, and takes effect at the next frame boundary

The 33 to 38 cycles are those of the Portia-BLW verification document
(section Reference model).

The macro bounds each reset pin by ``set_max_delay -ignore_clock_latency``
(one period of its clock) with no hold check. A Liberty arc cannot carry
that exception, so the models' setup arcs for the two resets count no clock
latency. At a top that bounds the reset the same way they give the macro's
own figure, and at a top that times the reset as a synchronous input they
are pessimistic by the latency.

Sleep and wake
--------------

The equalizer stops the compute clock by holding ``eq_idle_req`` high. The
idle controller and the root clock gate sit ahead of the clock tree, and the
management path, including the compute half of the domain bridge, runs on
while the port sleeps. Edge ``r`` of ``clk`` is the first that samples the
request high and edge ``w`` the first that samples it low again. The table
holds for a request that stays high for at least five edges.

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - At the ports and in the macro
   * - ``r``
     - group ``r`` and every group sampled with the request high is invalid
   * - ``r + 3``
     - the last valid group (``r - 1``) is on the outputs, for one edge
   * - ``r + 4``
     - ``dec_valid`` low at the last edge through the root gate, which is closed after it (STATE bit 1 reads 1)
   * - ``r + 5`` to ``w``
     - no edge reaches the gated registers, and the outputs hold with ``dec_valid`` low
   * - ``w + 1``
     - first edge through the root gate, which captures a valid group if the request stays low
   * - ``w + 5``
     - ``dec_valid`` high

The request must be sampled high at five consecutive edges to stop the
clock, and a sleep of ``n`` such edges holds back ``n - 4`` edges. A shorter
request stops no edge and makes as many groups invalid, which leave four
edges later. A compute reset opens the gate while it lasts. These counts
are the expected outputs of the sleep and workload runs.

Test
----

``scan_en`` is held low in the functional mode and high in the shift mode,
in which both clocks run at 100 MHz and every clock gate is opened through
its test enable. The scan ports have 1.8 ns of outside delay each way.
Eight chains run from ``scan_in[i]`` on the north edge to ``scan_out[i]`` on
the south edge, at the same x offset, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Shift clock
     - Flops a copy (r42)
     - Flops in a column of four
     - ``scan_out`` of a copy
     - ``scan_out`` of the column
   * - 0, 3, 4 and 6
     - ``clk``
     - 1,049 each
     - 4,196 each
     - inverted
     - true
   * - 1, 2 and 5
     - ``clk``
     - 1,048 each
     - 4,192 each
     - true
     - true
   * - 7
     - ``mgmt_clk``
     - 270
     - 1,080
     - true
     - true

The lengths are those of release 1.1's routed netlist, whose chains
``make eco1-checks`` (scan-shift) flushed one by one, 7,610 flops in all.
Release 1.3's chains have the same lengths in another order of chains
(1,048, 1,049, 1,048, 1,049, 1,048, 1,049, 1,049 and 270 flops), and its
``scan_out`` is inverted exactly on the chains of odd length. In a column,
``scan_out[i]`` of each copy abuts ``scan_in[i]`` of the copy below, so chain
``i`` of the column runs through the four copies from north to south. The
ASAP7 scan flop has only an inverted output and every link takes it, so
flop ``k`` of a column chain, counted from 1 at the top's ``scan_in``, holds
the bit shifted in inverted when ``k`` is even. The abutted pins add no inversion. Loading the longest
column chain takes 4,196 shift cycles, 42.0 us at 100 MHz.

The hand-off trial times every join of a column of four copies from the
abstract and the models, in both modes at each corner, the 24 scan joins
included. It takes the copies' clock ports as one ideal point, so the hold
of a scan join at the top also depends on the skew that the chip's tree
leaves between the copies.

Power
-----

VDD and VSS are pins on M9 only: 9 VDD and 10 VSS straps, each 1.6 um wide
over the full height, alternating every 10.8 um with the first VSS strap at
x = 1.28 um and the first VDD strap at x = 12.08 um. Below them the grid has
east-west M8 straps (0.4 um, 18 of each net, obstructions in the abstract),
M7, M6 and M5 straps and the M1 and M2 rails, as the physical plan describes
(section Power grid). The SRAMs take their supply on M4 from the M5 straps.
Release 1.3 has 7 VDD and 8 VSS straps on M9 every 10.33 um on average (a
pitch of 20.659 um for each net) and 24 M8 straps of each net.

In a column the M9 straps of the copies meet end to end, so each strap runs
through all four copies. The macro's own drop was analysed with the supply
held ideal at every M9 pin shape, at the workload's power at TT, so the
chip's grid should reach every strap of every copy. A column fed only at its
ends adds the drop along 389 um of strap (518 um in release 1.3), which was
not analysed.

The specification's limit is 2% of the supply on each rail. The macro's own
static drop and the share of the 2% left to the chip's grid between its
supply and the M9 straps are in the table of layout figures.

Pin order file
--------------

``portia_blw.pins`` is written from the abstract. Its first line is a
comment beginning with ``#`` that names the columns, and every other line
holds one signal pin in six columns separated by spaces:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``pin``
     - port name, with the bit in brackets for a bus (``pkt_in_data[15]``)
   * - ``edge``
     - north, east, south or west
   * - ``order``
     - position along the edge, from 0 at the west end of the north and south edges and at the south end of the west and east edges
   * - ``layer``
     - routing layer of the pin (M4 to M7)
   * - ``offset_um``
     - pin centre from that end, in um
   * - ``width_um``
     - extent of the pin along the edge, in um

Lines are grouped by edge in the order north, east, south, west, and sorted
by offset within an edge. Supply pins are left out. In release 1.1 (run r42) the file held
163 signal pins: 28 north, 51 east, 28 south and 56 west. Its first data
line was::

   pkt_in_data[15] north 0 M5 15.852 0.024

Layout figures
--------------

The figures are release 1.1's, from run r42. Release 1.3's are in its own
section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Compute-clock insertion delay, SS
     - 203.0 ps mean at the registers, 221.5 to 243.8 ps at the SRAM clock pins (bound 350 ps)
     - ``make eco1-checks`` (insertion)
   * - Register clock mean at SS, TT and FF
     - 204.5, 157.9 and 133.5 ps
     - sign-off ``clocks``
   * - Liberty models against the macro's own timing
     - 636 of 636 port arcs compared at each corner, within 0.70 ps at SS, 0.33 ps at TT and 0.25 ps at FF (limit 5 ps)
     - ``make eco1-checks`` (check-liberty)
   * - Stacked pair, pins and straps
     - 28 of 28 north pins meet their twins, 19 of 19 M9 straps continue, and 36 M8 straps a copy keep the 5.4 um pitch
     - ``make eco1-checks`` (check-stack)
   * - Stacked pair, joined packet paths
     - setup margin 3,306.1 ps of the 4 ns period at SS, hold slack 180.9 ps at SS and 81.4 ps at FF
     - ``make eco1-checks`` (check-stack)
   * - Hand-off trial, column of four, worst joined hold
     - 79.1 ps at FF (``scan_out[4]`` into the next copy's ``scan_in[4]``)
     - ``make eco1-checks`` (handoff-trial)
   * - Static IR drop of the macro, workload
     - VSS 1.12% (7.8 mV, at SRAM 3), VDD 0.88% (6.2 mV, at SRAM 4), of 0.7 V
     - sign-off ``ir``
   * - Share of the 2% left to the chip's grid
     - VSS 0.88% (6.2 mV), VDD 1.12% (7.8 mV)
     - 2% less the line above
   * - Power, workload, TT
     - 48.06 mW, 30.88 mW of it in the SRAMs (an estimate), about 69 mA a copy at 0.7 V
     - sign-off ``power``
   * - Power over the workload's load window, SS
     - 45.5 mW, 25.4 mW of it in the SRAMs, and standard cells 20.10 mW under load and 1.22 mW idle
     - ``make eco1-checks`` (idle-ratio)
