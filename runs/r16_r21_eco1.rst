r16 to r21: the release 1.1 ECO
===============================

The ECO adds the ESTIMATE_CLIPS register to r15's routed database. Each run
synthesized the patched RTL, computed the patch against r15's routed netlist
(``scripts/eco_patch.py``) and ran the ECO stage (``flow/eco1.tcl``) and the
final stage and GDS in ``build/eco1``. The patch was the same in every run: 24
changed points (16 data inputs of the capture register, four of the access
registers and the enables of three of the register file's clock gates), 17
new registers, 169 logic cells copied from the resynthesized netlist and 38
released nets reused, among them the estimate register's saturation select.
It swept the same 59 cells of the old cones in every run. The cell estimate
in the plan (240, bound 480) comes from this count, taken before r16.

r16: the first trial
--------------------

.. code-block:: text

   flow: eco: 186 cells added by the patch, 808 by repair, 59 removed, 43 resized, 1 released cells moved, 324 + 1613 nets routed
   flow: eco after at slow: setup WNS -52.8 ps, hold WNS 35.1 ps
   flow: eco after at fast: setup WNS 290.2 ps, hold WNS 10.9 ps

Three faults. The worst path ran from ``u_slicer.error_sum[10]`` through the
near tail's logic into ``u_domain_bridge.capture[1]``. The patch had matched
a net of the new read multiplexer, which reads only the compute reset, with a
released net of equal value deep in a near-tail cone, and the multiplexer
took its timing. Matching by value alone is sound for function, and the
equivalence check would have passed, but not for timing. Fix: a released net
is reused only where it also reads the same registers, ports and SRAM
outputs as the new one.

The repair inserted 808 hold buffers, and moved one released buffer
(``rebuffer1487``) by 0.054 um. The router's repair pads endpoints that meet
the hold margin too (see the 1.0 breakdown below). Fix: hold repair of the
endpoints under the margin only, released cells marked don't-touch during
repair, and buffer removal, pin swaps and cloning turned off.

The stage's chain tracer followed repair buffers but not the inverter pairs
that the 1.0 repair left on some scan links, so it found chains of 0 to 528
flops. Fix: it follows inverters too.

r17 and r18: chain balance and the incrementer
----------------------------------------------

With the three fixes the repair added 4 cells, and no released cell moved.
With a scan reach of 40 um the new registers fell into four chains, which
then held 1,046 to 1,051 flops, a spread of 5 against the bound of 4. r18
reached 100 um and gave chains of 1,048 and 1,049 flops. Its worst path was
the new count's own incrementer (``clip_count[0]`` to ``clip_count[15]``,
+1.6 ps in the router), built of single-drive copied cells with 125 ps slews.

Sign-off of logic, timing and layout on r18 failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 437 s
           fail SS: 53 of 56821 loaded nets have no or partial parasitics (unrouted or open?): _001655_, _002018_, _003017_, _004540_, _007553_ and 48 more
   ERROR power        0 of 1 items passed, 657 s
           error run: the parasitics do not fit the layout (net u_far_tail.u_config.clip_count\[4\]$_SDFFE_PP0P_ not found)

The database keeps a bus bit in a released register's name escaped
(``capture\[0\]$_SDFF_PP0_``), and the stage had created the new registers
with plain brackets, so the DEF and the extracted parasitics named their pins
differently and the 53 nets on them lost their parasitics. Fix: the new
registers are created with escaped names.

r19 and r20: a scan link on a released path
-------------------------------------------

r19 passed the sign-off of logic, timing and layout (20 checks), with setup
+10.4 ps at SS and hold +9.3 ps at FF. The worst path was a released one,
``u_far_tail.u_mac.product[182]`` to ``u_far_tail.u_mac.far_sum[19]``, 17 ps
worse than in r15:

.. code-block:: text

     2   12.5421    0.1627    0.1270    0.3479 ^ u_far_tail.u_mac.product[182]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                                        0.0104   slack (MET)

The register's output drove a new register's scan input up to 100 um away, so
its load rose to 12.5 fF. r20 gave the new paths a setup margin of 20 ps in
repair, which lifted the incrementer but not this path (+6.3 ps in the
router), because released cells are held. Fix: a new register is linked only
ahead of a chain flop whose scan input is fed by a register with 150 ps of
setup slack, or by a buffer.

r21: the ECO signed off
-----------------------

.. code-block:: text

   flow: eco compute chains before: 1046 1046 1046 1046 1046 1046 1047
   flow: eco compute chains after: 1048 1048 1049 1049 1049 1048 1049
   flow: eco: 186 cells added by the patch, 2 by repair, 59 removed, 14 resized, 0 released cells moved, 339 + 4 nets routed
   flow: eco after at slow: setup WNS 20.3 ps, hold WNS 32.5 ps
   flow: eco after at fast: setup WNS 287.8 ps, hold WNS 10.1 ps

The 14 resized cells are new ones. The whole sign-off of the ECO
configuration, with ``--record``, took 13 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 170 s
   PASS  frozen       7 of 7 items passed, 173 s
           note: placement: frozen.except allows 59 changes
           note: clock_tree: frozen.except allows 17 changes
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
           note: 2 faults are planted only at a release
   SIGNOFF PASS portia_blw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

``make eco1-checks`` then passed every check of the project's own on the ECO
database. The new registers' clocks lie within 1 ps of their neighbours'
(``make eco1-clocks``), and the compute chains hold 1,048 or 1,049 flops.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r15, release 1.0
     - r21, ECO
   * - Setup, SS, functional mode
     - +27.4 ps
     - +27.4 ps
   * - Setup, SS, shift mode
     - +388.6 ps
     - +313.4 ps
   * - Hold, FF
     - +10.3 ps
     - +9.3 ps
   * - IR drop, VSS
     - 1.12%
     - 1.12%
   * - Placed cells
     - 52,446
     - 52,575
   * - Cell area
     - 7,705.2 um2
     - 7,722.6 um2
   * - Cells added, removed, moved
     -
     - 188, 59, 0

Hold at FF is now set by a new scan link, ``u_slicer.error_sample_hold[28]``
to the scan input of ``clip_count[12]``, at +9.3 ps. The router read it at
+10.1 ps after its repair to the 10 ps margin. Shift-mode setup fell by
75 ps on the longer links, with 313 ps left.

The 1.0 ECO stage's hold buffers
--------------------------------

r15's routed ECO stage inserted 886 hold buffers. Each was traced, on r15's
database, to the endpoint that it delays, and the endpoints were timed before
and after the stage with its parasitics. Every buffer sits on one path beside
its endpoint, and one feeds an address bit of two SRAMs, so 886 buffers serve
887 endpoints. Slacks are in ps, hold at FF before and after the stage.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Path
     - Buffers
     - Under 10 ps before
     - Hold before
     - Hold after
   * - ``u_far_tail.u_regressor`` (delay, newer, older)
     - scan link
     - 457
     - 9
     - 9.4 to 17.9
     - 22.9
   * - ``u_near_tail.tap[*]`` (state, partial)
     - scan link
     - 168
     - 10
     - 8.8 to 17.7
     - 23.2
   * - ``u_far_tail.u_mac.product``
     - scan link
     - 40
     - 1
     - 9.9 to 16.4
     - 24.9
   * - ``u_far_tail.u_history`` (write_word, word)
     - scan link
     - 52
     - 2
     - 9.3 to 12.2
     - 24.2
   * - 47 further register groups
     - scan link
     - 148
     - 5
     - 9.4 to 20.4
     - 22.9
   * - ``u_packet_node.in_data``, ``u_input.error_sample``
     - port input
     - 12
     - 1
     - 9.9 to 16.6
     - 21.7
   * - ``u_slicer.error_sample_hold``, two regressor registers
     - register to register
     - 4
     - 0
     - 13.6 to 17.6
     - 26.0
   * - SRAMs 1, 4 and 5 (write data, address bit 4)
     - SRAM input
     - 5
     - 0
     - 18.9 to 21.6
     - 30.3

865 of the 886 buffers sit on scan links, where a flop's output drives the
next flop's scan input straight, so the data delay is the clock-to-output
delay of about 30 ps, against 8 ps of hold uncertainty, about 5 ps of hold
time and about 6 ps of skew between neighbours, half of it the 5% derate on
the unshared part of the tree. Only 28 endpoints were under the 10 ps margin
before the stage (the stage counted 29, with the next at 10.00 ps), and none
failed hold (worst +8.8 ps). The other 859 met the margin by up to 21.6 ps:
the router's repair pads endpoints near the margin, and buffered 538 of the
546 between 10 and 12 ps. Replayed in memory on the database before the
stage with the same parasitics, the repair gave exactly the 886 buffers as
run, 31 buffers (fast hold +10.07 ps) when limited to endpoints under the
margin, and 6 with no margin. The 886 buffers take 64.6 um2 (0.6% of the
cell area). Their power with the tool's default activity is 0.34 mW at SS,
and was not measured with the workload's activity. The 1.1 ECO stage limits
hold repair to missing endpoints, and a later release can recover most of
the 1.0 buffers by running the 1.0 stage the same way, which was not done
here because release 1.0 stays as built. The replay with 31 buffers was not
legalized, routed or extracted, and the 2,853 hold buffers of earlier stages
were not broken down.
