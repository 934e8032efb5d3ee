r41 and r42: release 1.3's SRAM clock and scan links
====================================================

After run r40, release 1.3 signed off with SIGNOFF PASS but missed two of its
own checks, so it was not signed off. Its SRAM clock pins led the register
mean by 33.8 to 40.1 ps at SS (bound 40 to 100 ps), and 806 scan links
crossed clock branches by more than 4 ps (bound 600). The runs r41 were made
in the working tree on an empty build folder, and r42 is the release run
from a clean clone. In the same runs, ``make handoff`` stopped writing the
views of release 1.0, and the hand-off trial's fault moved to release 1.1's
configuration.

SRAM clock lead
---------------

r41 rebuilt r40's layout of release 1.3 first, with the same tree-stage log
as r39: the eight SRAM clock pins at 202.5 to 209.8 ps against an aim of
169.1 ps, 80 ps ahead of the register mean of 249.1 ps. All eight buffers of
release 1.2's feed choice hung on ``clknet_2_0_0__008124_``, near the core's
centre, and the long wires to both rows slowed that net by far more than the
choice allowed. Two earlier attempts after r40, a higher aim and a greedy
feed for each SRAM in turn, had made it worse.

The fix gives the SRAM pins a tree of their own (``flow/sram_clock_tree.tcl``,
for release 1.3 alone): a buffer beside each pin, one for each row, and a
root buffer beside the chosen register-tree net. A probe of the first
version on its tree-stage database, with placement parasitics at SS, showed
where the time went:

.. list-table::
   :header-rows: 1

   * - Version
     - Root, row and pin buffers
     - Feed
     - SRAM clock pins at the tree stage
   * - first
     - BUFx8, BUFx8, BUFx4
     - the root gate's net, 42.0 ps
     - 193.4 to 197.1 ps, 26.2 ps behind the aim; the pin buffers took 55 ps into the SRAM pin's 25 fF
   * - second
     - BUFx12f for all three
     - the root gate's net
     - 154.3 to 160.2 ps, 12.2 ps ahead of the aim
   * - kept
     - root size chosen with the feed (BUFx8), BUFx12f, BUFx12f
     - the root gate's net
     - 160.8 to 166.7 ps, 5.7 ps ahead of the aim

The next net down the register tree, ``clknet_0__008124_`` at 77.1 ps, gave
194.3 ps, so the root buffer's size sets the last few picoseconds. On the
routed layout the register mean fell from 229.8 ps (r40) to 220.4 ps, since
the register tree no longer carries the SRAM loads, and the SRAM clock pins
lead it by 65.9 to 71.4 ps.

Scan links
----------

With the SRAM tree alone, the routed layout still had 798 crossings beyond 4
ps. The re-stitch's report of that layout showed 665 clock nets with flops
(514 leaf nets, 125 other tree nets and 26 below clock gates), and the
crossings beyond 4 ps had a median skew of 6.8 ps and a median length of 4
um: neighbouring leaf nets, each split between two or three of the 21 um
strips of the placed chains, and split again by 373 links kept as placed.
Three versions of the re-stitch were compared. The third row and the
tree-stage figure of the second were run at five threads in copies of the
build, tree stage only.

.. list-table::
   :header-rows: 1

   * - Re-stitch
     - Tree stage: same leaf, within 4 ps, beyond
     - Routed, beyond 4 ps
   * - release 1.2's, each chain keeping its flops (r40)
     - 6,435, 369, 798
     - 806 (r40), 798 (r41)
   * - compute chains dealt out by leaf net
     - 6,597, 312, 693
     - 697
   * - dealt by leaf net, the later-arriving net preferred within 10 um
     - 6,577, 338, 687
     - not routed, not kept
   * - dealt by leaf net, only links that placement repair buffered kept
     - 6,832, 262, 508
     - 520

The last is kept (``SCAN_RESTITCH_REGROUP``). The links that were held only
because their launching flop had less than 30 ps of setup slack now get new
links, limited by the re-stitch's reach rule, and sign-off's setup stayed at
+23.6 ps.

Release 1.3 before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r40
     - r42
   * - setup at SS, hold at FF (sign-off)
     - +23.9 ps, +12.1 ps
     - +23.6 ps, +12.6 ps
   * - SRAM clock lead over the register mean at SS (40 to 100 ps)
     - 33.8 to 40.1 ps
     - 65.9 to 71.4 ps
   * - scan links beyond 4 ps (at most 600)
     - 806
     - 520
   * - hold cells (at most 935)
     - 713
     - 421
   * - standard cells, area
     - 49,715, 7,459.8 um2
     - 49,410, 7,451.5 um2
   * - workload power at TT (goal 47.6 mW)
     - 47.41 mW
     - 47.48 mW
   * - standard cells at SS, full load and idle (19.1 and 0.90 mW)
     - 18.93 and 0.80 mW
     - 19.00 and 0.81 mW
   * - register clock mean at SS, TT and FF (sign-off)
     - 232.1, 176.2 and 146.6 ps
     - 221.6, 168.2 and 139.4 ps
   * - static IR drop
     - 1.09%
     - 1.09%
   * - routed wire length
     - 235,750 um
     - 234,200 um

The SRAM tree's BUFx12f buffers raised the workload power by about 0.07 mW
and the standard cells' full-load power at SS by 0.07 mW, so both margins
shrank to about 0.1 mW.

The own checks of the r42 layout, from ``make narrow-checks``:

.. code-block:: text

   hold-cells: PASS 421 hold cells (limit 935)
   scan-links: PASS chain lengths 1048 1049 1048 1049 1048 1049 1049 270, 6832 links on the same leaf net, 250 crossings within 4.0 ps, 520 beyond it
   sram-lead: PASS the SRAM clock pins lead the register mean (220.4 ps) by 65.9 to 71.4 ps at SS (bounds 40 to 100 ps)
   idle-ratio: PASS 4.3% (limit 15%): standard cells idle 0.8109 mW over full load 19.0014 mW at SS 0.63 V 100 C
   narrow-checks: every check passed

Hand-off of the repaired releases
---------------------------------

``make handoff`` writes release 1.1's views into ``build/eco1/handoff`` and
release 1.3's into ``build/narrow/handoff``, and no longer release 1.0's.
With the hand-off trial's fault in release 1.1's configuration, r41 signed
release 1.1 off with ``--release`` on its rebuilt database, byte for byte
r40's:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 112 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS portia_blw_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Releases 1.0 and 1.1
--------------------

``flow/post_cts.tcl`` now sources the SRAM tree script where a layout names
it, and leaves releases 1.0 to 1.2 on their own path. r41 rebuilt release
1.0 from the tree stage and the release 1.1 ECO on it, and both final DEF
files equal r40's byte for byte.

Release run r42
---------------

r42 ran ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` in a clean clone
of commit c96e3de with an empty build folder, in 1 h 16 min. Every step
passed, and the final DEF files equal r41's byte for byte (SHA-256):

.. code-block:: text

   1455ece18585e2604c8dd5eb3b400ef6a70eafe90a738d123d47d6beac07f7b7  release 1.0 (as r36 and r40)
   600df43775d4b16f01a56d6b571741c90e5a59e628c81048a7f4c3281796708b  release 1.1 (as r40)
   219a452b7fb7c5ec6a9a9a65293b88b2d3cdb72d96cb08c1cbc9bc590481506a  release 1.3

.. code-block:: text

   SIGNOFF PASS portia_blw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS portia_blw_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS portia_blw_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   eco1-checks: every check passed
   narrow-checks: every check passed
   signoff: every step passed

``--record`` rewrote release 1.3's rows of ``runs/signoff.csv``, and release
1.3 was signed off with ``--release`` in r41 on the same final DEF:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 401 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS portia_blw_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Hold margins
------------

``make narrow-hold-agreement`` compared each repair stage's hold estimate at
FF with sign-off's on the r41 layout, whose final DEF equals r42's, over the
782 endpoints under 20 ps:

.. code-block:: text

   flow: hold placement: difference mean +1.00 ps, standard deviation 1.71 ps, 99th percentile +9.22 ps
   flow: hold global_route: largest optimistic difference +6.74 ps at u_domain_bridge.u_link_ready_sync.stage1$_DFF_P_/SI
   flow: hold extraction: largest optimistic difference +1.82 ps at u_near_tail.tap[5].state[21]$_SDFFE_PP0P_/SI

The tree stage's 12 ps margin now lies above the placement estimate's 99th
percentile (r36: 13.18 ps), and the 14 ps margins of the global-route stage
and the routed ECO above their largest optimistic differences.

CI
--

``bash .ci/run`` in a clean clone of commit 31b0d05, with an environment
emptied but for ``PATH``, ``PDK_ROOT`` and an empty ``HOME``:

.. code-block:: text

   === narrow-check-floorplan: pass (9 s)
   15 passed, 0 failed

It took 385 s.

What was not done
-----------------

- The review of the changed plan section was held after r41 had built it
  (Design review, section Review of release 1.3's SRAM clock tree and
  chain dealing).
