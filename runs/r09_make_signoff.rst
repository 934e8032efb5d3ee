r09: make signoff from the frozen RTL
=====================================

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` rebuilt the layout of
the frozen RTL (eef5c8f) in the frozen outline (d98aa0f) to GDS, ran the
whole sign-off with ``--record`` and then every check of the project's own.
The sign-off verdict:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir            2 of 2 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs           7 of 7 items passed
   PASS  routing       6 of 6 items passed
   PASS  crossings     8 of 8 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants       2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS portia_blw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup_slack_ns=0.028543 hold_slack_ns=0.006738 power_mw=48.144 cell_area_um2=7692.7 synth_cells=46167

The project's own checks on the same database:

::

   insertion: largest 239.8 ps at u_far_tail.u_sram2.u_macro/clk, limit 350.0 ps
   insertion: registers ahead of the root gate 48, mean arrival 203.3 ps (+3.7 ps from all)
   stack: pins: 28 of 28 north pins meet their south twins at the same x, layer and width
   stack: ss: setup margin 3284.1 ps in the 4000 ps management period on the joined packet paths
   scan-shift: PASS chain lengths 1046 1046 1046 1046 1046 1046 1047 270
   check-liberty: FAIL (28 faults)
   ss: 608 of the model's 622 port arcs timed and compared, 15 over 5 ps, worst +191.38 ps at rst_n setup rise clk

The Liberty check fails in two groups. The reset pins differ by the clock
latency at their synchronizers (191 ps at SS on ``rst_n``, 67 ps on
``mgmt_rst_n``): the macro bounds them by ``set_max_delay
-ignore_clock_latency``, and a Liberty setup arc always counts the latency.
The packet inputs differ by 5 to 13 ps: the router's timer writes the
models, and on the packet node's complex AO and OA input gates its delays
are longer than those of the sign-off timer. A model written by OpenSTA's
own ``write_timing_model`` from the same data missed on 430 of 608 arcs, by
up to 3.6 ns, so the router's models stay. The miss is listed in
``signoff/pending``.
