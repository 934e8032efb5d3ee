r14: ECO stage on the routed database
=====================================

The closure up to r13 rested on repair at placement and after the clock tree.
Hold at FF was the smallest margin of the routed macro (+8.4 ps at sign-off
in r13), below the 10 ps that the repair after the tree aims at, because the
extracted wires of the route differ from the estimates that repair used. The
ECO stage now opens the routed database with its fill cells, extracts the
parasitics with the kit's rules (one extraction read into the slow and the
fast corner separately), repairs setup and hold at both corners with the
tree stage's margins (setup 0 ps, hold 10 ps), legalizes with every
unchanged cell locked, removes the wires of each net whose pins changed or
whose cells were resized, routes those nets again and places the fill cells.
Its database becomes ``5_route.odb``, and the final stage, extraction and GDS
follow as before. Every change is listed one line a cell in
``reports/.../5_4_eco.rpt``.

r14 is ``make signoff`` at commit 6684968 in a clean clone with an empty
build folder, eight cores for the layout. It took 26 minutes and gave SIGNOFF
PASS with 29 checks, and every check of the project's own passed. The stage
itself took 15 seconds.

.. code-block:: text

   flow: eco before at slow: setup WNS 21.9 ps, hold WNS 28.1 ps
   flow: eco before at fast: setup WNS 288.4 ps, hold WNS 8.8 ps
   flow: eco repair: 886 cells inserted, 39 resized, 0 removed, 0 resized cells moved, 1849 nets rerouted
   flow: eco after at slow: setup WNS 21.4 ps, hold WNS 32.6 ps
   flow: eco after at fast: setup WNS 288.4 ps, hold WNS 10.8 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The repair started from 29 endpoints under the margin, the worst of them
scan inputs fed straight from the previous flop and packet input registers,
and inserted 886 BUFx2 hold buffers (0.6% of the cell area) and made 39
BUFx2 into BUFx4 before the worst endpoint reached the margin. Which endpoints the 886 buffers serve
was not broken down. None of the resized cells had to move, and the router
closed its last violation in its fifth pass.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r13, no ECO
     - r14, ECO
   * - Hold, FF
     - +8.4 ps
     - +10.3 ps
   * - Hold, TT
     - +15.2 ps
     - +18.1 ps
   * - Setup, SS, functional mode
     - +27.5 ps
     - +27.4 ps
   * - Setup, SS, shift mode
     - +388.6 ps
     - +388.6 ps
   * - Placed cells
     - 51,560
     - 52,446
   * - Utilization with taps
     - 56.6%
     - 57.4%
   * - Static IR drop
     - 1.11%
     - 1.12%
   * - Workload power, TT
     - 48.0 mW
     - 48.0 mW

The router's figure for fast-corner hold (+10.8 ps) is 0.5 ps above
sign-off's (+10.3 ps), and both are above the 10 ps margin.

The trial build also carried the Liberty models with the scan inputs' setup
arcs from the shift mode (commit cdc8481, built in the same folder after the
run). ``make check-liberty`` then compared 636 of the models' 636 port arcs
at each corner, the worst 0.70 ps apart (``scan_out[3]`` late fall at SS),
and the hand-off trial passed in all nine of its sessions.
