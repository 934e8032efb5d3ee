r12: setup repair at placement
==============================

r10 placed the frozen netlist at -46.5 ps at SS in the functional mode, 2.5 ps
beyond the 44 ps (5% of the period) that placement may miss by. Its worst
path was the far tail's tap update (``u_far_tail.u_config.step_far[2]`` to
``u_far_tail.u_update.write_data[41]``, 33 endpoints): placement had timed it
on its own wire estimate, and the flow's first timing repair came only after
the clock tree.

The fix is in the layout scripts, not the RTL: ``flow/place_repair.tcl``, the
hook after resizing, estimates the placed wires and repairs setup to a margin
of 0 before detailed placement, so that the placed design is timed and
repaired as it will be built. Commit 949592e adds it, with its dependency in
the flow's make include.

Two runs of commit e500660 decided it:

- ``bash .ci/run`` in a clean clone with an emptied environment (4 threads):
  the layout to placement, the placed checks, the equivalence of the placed
  netlist with the RTL and sign-off's early run all passed. Placed timing at
  SS:

  ::

     flow: timing func at SS: setup WNS 37.3 ps, TNS 0.0 ps, hold WNS -2.4 ps
     flow: timing shift at SS: setup WNS 376.2 ps, TNS 0.0 ps, hold WNS -2.4 ps

  The repair fixed 50 endpoints and resized 19,925 cells, most of them by
  threshold voltage. Hold is repaired after the clock tree.

- ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` in the working tree,
  from an empty build folder to GDS and the whole sign-off:

  ::

     SIGNOFF PASS portia_blw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     slack setup/func/SS | 0.027513 ns (at least 0), u_slicer.dec_sum_booth[21]$_SDFF_PP0_/QN to u_near_tail.tap[21].partial[23]$_SDFF_PP0_/D
     slack hold/func/SS  | 0.027869 ns (at least 0)
     figures: power_mw=48.003 setup_slack_ns=0.027513 hold_slack_ns=0.008405 cell_area_um2=7639.5

  The routed layout is as good as r09's (+28.5 ps setup, +6.7 ps hold), with
  53 um2 less cell area. The project's own checks passed as in r09 (insertion
  243.6 ps, SLVT 8.6%, idle 6.1%, utilization 56.6%, stack, scan shift,
  four-state run) except the Liberty models, which missed as in r09 (15 arcs
  at SS); r13 takes that up.
