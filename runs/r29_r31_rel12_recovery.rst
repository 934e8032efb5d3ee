Runs r29 to r31: scan enable tree and threshold voltage by slack
================================================================

The whole sign-off of r28 failed on three checks:

::

   FAIL  electrical   11 of 13 items passed, 304 s
           fail slew/func/SS: 25 pins over; worst rebuffer913/A 0.3573 ns (at most 0.32), rebuffer912/A 0.3571 ns (at most 0.32)
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 47.698 (at most 47)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL portia_blw_rel12 (not signed off): 27 passed; failed: electrical, goals, record

Every other check passed, the frozen slot, DRC, LVS, equivalence with the
patched RTL and the gate-level bench among them. The record needs a run
with ``--record``. The slew fault sits on the scan enable's buffer tree:
placement's repair had driven ten inverters from one INVx1
(``rebuffer616``), and no later repair saw it, because both modes hold
``scan_en`` constant and the router's timer then gives its nets no slew.
Sign-off times the slews all the same.

r29: scan enable tree
---------------------

The tree hook repairs the design rules once more after the re-stitch with
the constant on ``scan_en`` lifted and a slew margin of 20%, and then marks
the 422 buffers and inverters of the scan enable's tree don't-touch, so that
the later repairs, which see no slew there either, leave them. The repair
found 8 slew faults, resized 8 cells and added 7 buffers, and ``rebuffer616``
became an INVx4. The routed ECO stage read setup +18.7 ps and hold +8.5 ps.

r30: threshold voltage by slack
-------------------------------

``flow/recover_power.tcl`` ran after the routed ECO. Its first run stopped
on a cell of the scan enable tree, which r29 holds, so the stage now leaves
held cells alone. Of 25,060 cells that may change, 14,514 moved:

.. list-table::
   :header-rows: 1

   * - Swap (r30)
     - Flops
     - Logic
     - Buffers
   * - SLVT to LVT
     - 0
     - 1,783
     - 252
   * - SLVT to RVT
     - 0
     - 590
     - 122
   * - LVT to RVT
     - 5,450
     - 6,258
     - 59

The clock tree's 1,113 cells, the 16 cells of the root gate's enable, 11
synchronizer flops and 8 held cells keep theirs. Leakage at SS in the
stage's own report fell from 658.5 to 387.8 uW, and the stage's timing:

::

   flow: recover before: setup WNS at SS 18.7 ps func, 334.1 ps shift; hold WNS at FF 8.5 ps func, 8.5 ps shift
   flow: recover after: setup WNS at SS 19.0 ps func, 289.3 ps shift; hold WNS at FF 7.7 ps func, 7.7 ps shift

Seven setup endpoints were under the 20 ps floor before the stage, and no
cell on their paths moved. ``reports/5_5_recover.rpt`` lists every swap with
its worst slack through the cell before and after, in ps; its first lines:

::

   instance  old_master          new_master         func_setup_ss_before  func_setup_ss_after  shift_setup_ss_before  shift_setup_ss_after  hold_ff_before  hold_ff_after
   _050653_  INVx2_ASAP7_75t_SL  INVx2_ASAP7_75t_L  67.3                  21.4                 9179.3                 9133.4                94.5            96.9
   _050676_  INVx2_ASAP7_75t_SL  INVx2_ASAP7_75t_L  62.5                  24.4                 9174.5                 9136.5                61.8            63.4
   _050680_  INVx2_ASAP7_75t_SL  INVx2_ASAP7_75t_R  108.9                 23.8                 9220.9                 9135.8                123.0           138.4

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (release 1.1)
     - r28
     - r30
   * - hold cells
     - 3,741
     - 128
     - 144
   * - standard-cell area
     - 7,722.6 um2
     - 7,426.4 um2
     - 7,429.4 um2
   * - SLVT, LVT, RVT share of cells
     - 8.5%, 39.7%, 51.8%
     - 9.6%, 39.2%, 51.2%
     - 4.7%, 23.1%, 72.2%
   * - setup at SS, sign-off
     - +27.4 ps
     - +35.8 ps
     - +24.2 ps
   * - hold at FF, sign-off
     - +9.3 ps
     - +6.3 ps
     - +6.9 ps
   * - workload power at TT, sign-off
     - 48.06 mW
     - 47.70 mW
     - 47.39 mW
   * - standard cells at SS, full load and idle
     - 20.10 and 1.22 mW
     - 19.86 and 1.21 mW (r24)
     - 18.88 and 0.82 mW

Sign-off's slack and electrical checks pass on r30, and so do the
release's own checks of hold cells, scan links, scan shift, SRAM lead, SLVT
share, utilization and idle power. The check of the stacked pair failed to
start, because the views' make include read the M8 strap pitch from the
release 1.2 configuration alone, which takes it from release 1.0's by
inclusion; it now reads both files.

r31: no threshold moves in the repairs before routing
-----------------------------------------------------

The repairs after the tree and after global routing size all cells together
for slack and area before detailed routing, and in r28 they moved 6,363 and
13,491 cells to another threshold voltage. r31 repeated r30 with the
router's option that keeps those repairs from changing threshold voltages.
The recovery stage then started from +33.0 ps and moved 15,798 cells, but
the result was no better: 47.41 mW at TT, 18.91 and 0.82 mW at SS, setup
+24.6 ps and hold +7.4 ps at sign-off. r30's settings stay.

The TT power goal of 47.0 mW is missed after these attempts. The standard
cells take 16.51 mW in r30 (r22: 17.18 mW): the registers 6.23 mW, the clock
tree 3.92 mW, logic 5.59 mW, other repair buffers 0.76 mW and the hold cells
0.01 mW. Leakage at TT is 0.06 mW, so what a layout of the same netlist can
still take is internal and switching power of flops and clock tree, which
the netlist's clock gating sets. The goal stands in ``signoff/pending`` with
its best figure.
