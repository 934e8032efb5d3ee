r13: Liberty models within 5 ps, and make signoff from an empty build
=====================================================================

Cause of the r09 to r12 miss
----------------------------

The Liberty check (``make check-liberty``) missed in two groups. Both were
traced on the routed database of r12, at SS, by timing the same path in the
router's timer and in the sign-off timer with the same netlist, SPEF and
constraints.

- The packet inputs (5 to 13 ps). On the path from ``pkt_in_start`` into
  ``u_packet_node.pkt_in_ready``, input slews and loads agree between the two
  timers to 0.02 ps, and the cell delays agree on the simple gates, but the
  router gives the OA33x2 and OA331x1 gates 6.3 and 5.3 ps more. The
  router's arc report showed the cause: it times the inputs of a gate that
  switch together as one event (multi-input switching), which widens the
  late and early delays of AO and OA gates, while the sign-off timer times
  each input alone. With that setting off, the router's slack on the path
  went from 1604.22 to 1617.18 ps, against 1617.21 ps in the sign-off timer.
  r11 had put this down to the delay calculation; that was wrong.
- The reset inputs (49 to 189 ps). ``rst_n`` and ``mgmt_rst_n`` are bounded
  inside the macro by ``set_max_delay -ignore_clock_latency``, as sign-off
  requires of asynchronous inputs, and a setup arc written with propagated
  clocks counts the clock latency to the synchronizer. The models therefore
  gave these pins more slack than the macro has, by the latency: they were
  optimistic, not pessimistic as r11 says of all the misses.

Fix
---

The session that writes each corner's model (one corner a session) now

1. times each gate input alone (the tools folder's view settings), and
2. after writing the model, writes a second one with ideal clocks, each
   clock given the slew that the tree gives at the register that captures an
   asynchronous input (the setup time depends on it: 12.8 ps at the real
   slew against 23.0 ps at zero, on ``mgmt_rst_n`` at TT).

``scripts/async_arcs.py`` reads the inputs that the constraints bound with
``-ignore_clock_latency`` from the ports and takes their pin groups from the
second model into the first, with the table templates they use. At a top
that bounds a reset the same way, the arc then gives the macro's own figure;
at a top that times the reset as a synchronous input, it is pessimistic by
the latency.

Run
---

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` at commit 81a5134, from an
emptied build folder, to GDS, the whole sign-off and every check of the
project's own. The layout is that of r12, stage by stage (same sign-off
figures).

::

   SIGNOFF PASS portia_blw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ss: 608 of the model's 622 port arcs timed and compared, 0 over 5 ps, worst -0.57 ps at pkt_out_start late rise mgmt_clk
   tt: 608 of the model's 622 port arcs timed and compared, 0 over 5 ps, worst -0.35 ps at dec_error[21] late rise clk
   ff: 608 of the model's 622 port arcs timed and compared, 0 over 5 ps, worst -0.26 ps at pkt_out_end late rise mgmt_clk
   check-liberty: pass (0 faults)
   insertion: largest 243.6 ps at u_far_tail.u_sram3.u_macro/clk, limit 350.0 ps
   stack: pins: 28 of 28 north pins meet their south twins at the same x, layer and width
   scan-shift: PASS chain lengths 1046 1046 1046 1046 1046 1046 1047 270
   slvt-share: PASS SLVT 4446 of 51560 cells, 8.6% (limit 32%)
   utilization: PASS 56.6% (cells and SRAMs over the core; 57.0% with taps)
   idle-ratio: PASS 6.1% (limit 15%): standard cells idle 1.2177 mW over full load 20.0396 mW at SS
   signoff: every step passed

The 14 port arcs of the model that the check does not time are the late
arcs of ``scan_out[0]`` to ``scan_out[6]``, whose setup the functional
constraints cut (the compute chains shift only in the shift mode); their
early arcs are timed and compared. ``scan_en``, held by case analysis, has no
arc in the model.
