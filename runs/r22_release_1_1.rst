r22: release 1.1
================

r22 built commit 3c13bee from a clean clone with an empty build folder,
eight cores for the layout, and then ran the ECO configuration's sign-off a
second time with ``--release`` on the same final database:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record FLOW_CORES=8
   signoff run signoff/portia_blw_eco1.toml --release --out build/signoff/eco1_release -j 8

The first took 69 minutes and the second 16. The first rebuilt release 1.0 from the RTL to GDS, signed
it off and ran its own checks, then built the ECO on that database, signed
it off and ran the own checks on the ECO database. ``--record`` wrote
``runs/signoff.csv`` unchanged.

Release 1.0
-----------

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 76 s
   SIGNOFF PASS portia_blw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Of the 106 figures of the report, every one but the simulator's run time
equals r15's, so release 1.0 is rebuilt as released. Every own check of
release 1.0 passed again.

Release 1.1
-----------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 194 s
           note: placement: frozen.except allows 59 changes
           note: clock_tree: frozen.except allows 17 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
           note: 2 faults are planted only at a release
   SIGNOFF PASS portia_blw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Of the 111 figures of the report, every one but the simulator's run time
equals r21's, which was built in the working tree from r15's database, so
the ECO repeats exactly. The hand-off views of 1.1 equal r21's file for file
but for the GDS, whose header carries the time it was written.

.. code-block:: text

   eco clocks: pass, 17 new registers
   scan-shift: PASS chain lengths 1048 1048 1049 1049 1049 1048 1049 270 (chains 0-6 on clk, 7 on mgmt_clk), each flushed after exactly its length with its polarity, no chain crosses domains
   CLIP COUNT PASS (73566 frames, 1 wraps, 2 carries to bit 6, 7966 frames held)
   insertion: largest 243.7 ps at u_far_tail.u_sram3.u_macro/clk, limit 350.0 ps
   check-liberty: pass (0 faults)
   stack: pass
   handoff-trial: pass (9 sessions)
   slvt-share: PASS SLVT 4455 of 52575 cells, 8.5% (limit 32%)
   utilization: PASS 57.0% (cells and SRAMs over the core; 57.5% with taps)
   idle-ratio: PASS 6.1% (limit 15%): standard cells idle 1.2215 mW over full load 20.1030 mW at SS 0.63 V 100 C
   xcheck: PASS rtl, synth, routed
   eco1-checks: every check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r15, release 1.0
     - r22, release 1.1
   * - Setup, SS, functional and shift modes
     - +27.4 ps, +388.6 ps
     - +27.4 ps, +313.4 ps
   * - Hold, FF
     - +10.3 ps
     - +9.3 ps
   * - Insertion delay, SS
     - 243.6 ps
     - 243.7 ps
   * - Port-register skew, SS
     - 12.9 ps
     - 13.0 ps
   * - IR drop, VSS
     - 1.12%
     - 1.12%
   * - SLVT share
     - 8.5% (4,446 of 52,446)
     - 8.5% (4,455 of 52,575)
   * - Idle ratio
     - 6.1% (1.2201 of 20.0891 mW)
     - 6.1% (1.2215 of 20.1030 mW)
   * - Liberty models, worst arc
     - 0.70 ps (SS)
     - 0.70 ps (SS)
   * - Power, workload, TT
     - 48.0 mW
     - 48.1 mW
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

With ``--release`` on the ECO's final database:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 129 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS portia_blw_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The three faults are those of the ECO's new checks: a clip flag clocked from
the root gate's output, the new registers strung into one chain, and a count
that saturates.

Release 1.0's configuration was then run with ``--release`` on its own final
database in the same build folder, so that its 14 faults were planted again
after the scan-shift check and the idle-power rule gained their options:

.. code-block:: text

   signoff run signoff/portia_blw.toml --release --out build/signoff/release -j 8

   PASS  faults       14 of 14 items passed, 564 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS portia_blw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
