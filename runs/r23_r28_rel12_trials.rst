Runs r23 to r28: release 1.2 layout trials
==========================================

These runs laid out the patched netlist of release 1.1
(``build/eco1/synth/portia_blw.v``) in ``build/rel12`` with the flow of
release 1.0 and the settings of release 1.2, in the working tree with a kept
build folder. Each ran from the netlist to the final database in two to
three minutes on four threads. Router figures are the routed ECO stage's own
timing on its extraction. Sign-off figures come from ``signoff run
signoff/portia_blw_rel12.toml --only power,slack`` unless a run says
otherwise, so no other check was run on r24 to r26.

r23: smaller tree buffers
-------------------------

The tree builder got BUFx4 and BUFx8 only, with BUFx12f kept as the root
buffer, the SRAM clock lead set to 80 ps, the stock hold margin of 10 ps at
each repair and hold repair of missed endpoints only. The SRAM pins came 42
to 52 ps ahead of the register mean and the tree stage inserted 870 hold
cells, of which 6 sit on the SRAM inputs (r22: 1,191 at that stage). But 320
of the tree's buffers were still BUFx12f, because the root buffer of every
clock gate's net is the root buffer, and the insertion delay reached 323.6
ps at SS. The router left setup at +15.5 ps.

r24: BUFx4 as the root buffer
-----------------------------

BUFx4 became the root buffer and BUFx12f returned to the list for the levels
that the builder adds. The tree holds 109 BUFx12f, 57 BUFx8 and 604 BUFx4,
the largest insertion is 287.4 ps and the SRAM pins lead the mean by 56 to
60 ps. Sign-off: setup +26.8 ps at SS, hold +7.2 ps at FF, power 47.79 mW
(r22: 48.06), of which the clock tree 3.94 mW (r22: 4.07). The idle-ratio
check with the release's bounds failed both:

::

   full-power: FAIL standard cells under full load 19.8596 mW (limit 19.1 mW) at SS 0.63 V 100 C
   idle-power: FAIL standard cells idle 1.2128 mW (limit 0.9 mW) at SS 0.63 V 100 C

The 1,211 hold cells left are scan links (1,115) and ports (67):

.. list-table::
   :header-rows: 1

   * - Class (r24)
     - Tree stage
     - Global route
     - Routed ECO
   * - scan link within a branch
     - 113
     - 10
     - 7
   * - scan link across branches
     - 779
     - 144
     - 41
   * - SRAM input
     - 6
     - 0
     - 0
   * - register to register and ports
     - 41
     - 54
     - 16

r25: larger leaf clusters
-------------------------

As r24 with up to 30 sinks a leaf within 50 um. The clock power stayed at
3.94 mW (sign-off power 47.82 mW) and the tree stage inserted 1,282 hold
cells against r24's 939. Not kept.

r26: scan chains again after the tree
-------------------------------------

As r24 with the re-stitch of ``flow/scan_restitch.tcl`` (bound 4 ps) and the
stage margins of the comparison with sign-off: 5 ps after the tree, 8 ps at
global route, 4 ps at the routed ECO. The hold cells fell from 1,211 to 125:

.. list-table::
   :header-rows: 1

   * - Class (r26)
     - Tree stage
     - Global route
     - Routed ECO
     - Total
   * - scan link within a branch
     - 2
     - 9
     - 0
     - 11
   * - scan link across branches
     - 16
     - 25
     - 0
     - 41
   * - scan link from ``scan_in``
     - 16
     - 6
     - 0
     - 22
   * - SRAM input
     - 6
     - 0
     - 0
     - 6
   * - register to register and ports
     - 18
     - 27
     - 0
     - 45
   * - total
     - 58
     - 67
     - 0
     - 125

Sign-off: setup +35.8 ps at SS, hold +6.3 ps at FF, power 47.70 mW. The
standard-cell area is about 7,425 um2. A review of the plan at this point
found that the routed ECO repairs its changed nets on global routes, whose
largest optimistic difference from sign-off is 7.95 ps, so its margin became
8 ps.

r27: release 1.0's clock tree
-----------------------------

A review of the plan pointed out that the new tree moves the register mean
by about 50 ps, so a chip balanced for release 1.1 must balance again. r27
tried release 1.0's tree settings with everything else of r26. The hook then
found no early tree net near the SRAM rows:

::

   flow: u_far_tail.u_sram0.u_macro/clk at 259.4 ps, registers at 225.2 ps on average
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0051] Resized 9589 instances: 1039 up, 0 up match, 372 down, 8178 VT
   [INFO RSZ-0032] Inserted 515 hold buffers.

The SRAM clocks came 34 to 42 ps after the mean, the paths from the SRAM
outputs missed setup, and after the repair the registers ahead of the root
gate sat 55.7 ps ahead of the mean at SS, beyond the 30 ps that sign-off
allows registers on port paths. The BUFx4 root buffers stay, and the
integration notes give the new latency.

r28: the settings of the release
--------------------------------

As r26 with 8 ps at the routed ECO. The routed ECO stage's own timing:

::

   flow: eco after at slow: setup WNS 30.0 ps, hold WNS 27.9 ps
   flow: eco after at fast: setup WNS 289.1 ps, hold WNS 8.2 ps

Insertion delay 289.0 ps at SS at worst, register mean 256.6 ps, SRAM lead
55.5 to 60.0 ps, 128 hold cells (52 at the tree, 67 at global route, 9 at
the routed ECO), 7,426.4 um2 of standard cells. The re-stitched chains pass
the scan-link check (6,752 links on one leaf net, 299 crossings within 4 ps,
551 beyond it, worst link hold 8.2 ps at FF) and the scan-shift simulation
(chains of 1,048 and 1,049 flops and 270, each flushed).

The repairs of the tree and global-route stages resized 7,191 and 16,228
cells, mostly to another threshold voltage: the router sizes all cells
together for slack and area before detailed routing. The logic of r28 holds
3,044 SLVT cells against r22's 2,808, so the leakage stage after routing has
more to recover.
