Portia-BLW integration notes
============================

What a chip integrator needs to place four macros in a column, clock,
reset, test and power them. Ports, registers and cycle relations are in the
interface specification; the floorplan and clocking are in the physical
plan. Figures name the run that gave them.

Hand-off views
--------------

``make handoff`` writes them into ``build/handoff`` from the final routed
database, with a ``SHA256SUMS`` file:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``portia_blw.gds``
     - layout with the kit's standard cells merged; the kit has no layout of the SRAM, whose cells stay empty
   * - ``portia_blw.lef``
     - abstract: 197.91 by 97.2 um, signal pins on M4 to M7, VDD and VSS on M9, obstructions on M1 to M9
   * - ``portia_blw_{ss,tt,ff}.lib``
     - timing models, one a corner
   * - ``portia_blw_{ss,tt,ff}.spef``
     - extracted parasitics, for flat timing of the top
   * - ``portia_blw.v``
     - routed netlist
   * - ``portia_blw.pins``
     - pin order: edge, order, layer, offset and width of each signal pin
   * - ``portia_blw.func.sdc``, ``portia_blw.shift.sdc``
     - the macro's constraints of each mode, shared part written in

Stacking
--------

The macro is stepped vertically at its height, 97.2 um, which is 18 pitches
of the M8 straps. Each north pin meets its south twin at the same x offset,
layer and width, so the packet stream and the scan chains pass from one copy
into the next by abutment, with no top-level wire. The 19 M9 straps and
both sets of M8 straps run on across the seam at the same x. In run r13
``make check-stack`` placed two copies this way from the abstract and
timed the joined packet paths through the models: setup margin 3.31 ns of
the 4 ns management period at SS, hold slack 180.9 ps at SS and 81.3 ps at
FF.

The top must drive the north pins of the first copy and take the south
pins of the last: ``pkt_in_*`` and ``scan_in`` in, ``pkt_out_ready`` in
from the south, and the remaining ``pkt_out_*`` and ``scan_out`` out.

Clocks
------

``clk`` (1.125 GHz) and ``mgmt_clk`` (250 MHz) are asynchronous and enter on
the west edge. The compute clock reaches the registers 202.7 ps after the
pin on average at SS, and the SRAM clock pins 221.3 to 243.6 ps (run r13,
bound 350 ps). The models carry these latencies in their setup and
clock-to-output arcs, so the chip's tree balances the four ``clk`` pins
against each other and against the equalizer and FEC registers. Port
budgets inside the macro count from the mean clock arrival at its
registers.

Resets
------

``rst_n`` and ``mgmt_rst_n`` are asynchronous and each enters a two-flop
synchronizer. The macro bounds each by ``set_max_delay -ignore_clock_latency``
(one period of its clock) with no hold check. A Liberty arc cannot carry
that exception, so the models' setup arcs for the two resets count no clock
latency: at a top that bounds the reset the same way they give the macro's
own figure, and at a top that times the reset as a synchronous input they are
pessimistic by the latency. ``rst_n`` must stay low for at least four
``mgmt_clk`` cycles (interface specification, timing at the ports).

Test
----

``scan_en`` is held low in the functional mode and high in the shift mode
(100 MHz on both clocks). Eight chains run from ``scan_in`` on the north
edge to ``scan_out`` on the south: chains 0 to 5 hold 1,046 flops, chain 6
1,047, all on ``clk``, and chain 7 holds 270 on ``mgmt_clk`` (run r13). The
ASAP7 scan flop has only an inverted output, so chain 6, of odd length,
returns its input inverted. In a column the chains of the copies join into
chains four times as long. Every clock gate has its test enable on
``scan_en``.

Power
-----

VDD and VSS are on the M9 straps, which the chip's grid joins from above.
The macro's own static drop was 1.11% of the supply in run r13, with the
supply taken at every M9 strap and 1.5 mW for each SRAM; the chip's grid
drop adds to it within the specification's 2%. Sign-off gave 48.0 mW for
the workload run at TT in run r13; the project's own power run over the
workload's load window at SS gave 45.5 mW, 25.4 mW of it in the SRAMs.

Estimates
---------

The kit's ``fakeram7_128x64`` has a typical view only. Its delays are
derated by 10% each way at every corner in the constraints, so every slack
on an SRAM path at SS and FF, and every SRAM power figure, rests on that
view and is an estimate.
