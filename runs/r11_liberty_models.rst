r11: three attempts at the Liberty models' port arcs
====================================================

The specification asks for Liberty models at SS, TT and FF with every port
arc within 5 ps of the routed macro's own timing. ``make check-liberty``
times each port arc twice under the same constraints, through the model in
an empty wrapper and through the routed netlist with its SPEF, in the
sign-off timer, and compares the slacks. All attempts used the final
database of r09, one corner in each session, and constraints without
``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Arcs over 5 ps at SS
     - Worst
   * - models written by the router's ``write_timing_model``
     - 15 of 608
     - +191.4 ps, ``rst_n`` setup
   * - models written by OpenSTA's ``write_timing_model`` from the same database and SPEF
     - 430 of 608
     - about 3.6 ns
   * - the router's models with its timing set to foretell sign-off (plain tables on routed wires)
     - 15 of 608
     - +191.4 ps, ``rst_n`` setup

The router's models stay, with their miss listed in ``signoff/pending``.
The misses fall in two groups, and neither moved between the first and the
third attempt:

::

   ss: FAIL rst_n setup rise clk: model slack 1027.69 ps, netlist 836.32 ps, difference +191.38 ps
   ss: FAIL mgmt_rst_n setup rise mgmt_clk: model slack 3997.34 ps, netlist 3930.27 ps, difference +67.07 ps
   ss: FAIL pkt_in_start setup rise mgmt_clk: model slack 1601.02 ps, netlist 1614.11 ps, difference -13.09 ps
   ss: FAIL pkt_in_valid hold fall mgmt_clk: model slack -2.51 ps, netlist 4.57 ps, difference -7.08 ps

The reset pins differ by the clock latency at their synchronizers. Inside
the macro they are bounded by ``set_max_delay -ignore_clock_latency``, as
every asynchronous input must be, and a Liberty setup arc always counts the
latency, so no model of this form can match them. The packet inputs differ
by 5 to 13 ps on the deepest input paths of the packet node, where the
router's delay calculation on complex AO and OA gates gives longer delays
than the sign-off timer with the same SPEF, load and input slew; the models
agree with the router's own timing within 0.1 ps. The models are
pessimistic on every one of these arcs. On one hold arc of ``pkt_in_valid``
that shows as -2.5 ps in the model where the macro has +4.6 ps.

Later finding (r13): the packet inputs' difference came from the router
timing a gate's inputs that switch together as one event, not from its
delay calculation, and the reset pins' models were optimistic by the clock
latency, not pessimistic. ``r13_liberty_models.rst`` gives the trace and the
fix, with which every arc lies within 0.6 ps.
