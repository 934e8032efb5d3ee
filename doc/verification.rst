Portia-BLW verification
=======================

The compute datapath is checked result by result against the bit-true model
in ``model/``. The model reads a scenario from ``tests/cases/NAME.json``,
simulates every edge of ``clk`` (which ones pass the root gate, when the
configuration takes effect, every register of the specification) and writes
the stimulus and the expected outputs into ``tests/cases/NAME/``. The
self-checking testbench ``tb/portia_blw_tb.sv`` drives those files into the
macro, compares every output in every cycle, and checks the management path
with a scoreboard of its own, written from the specification. The vector
files are generated: ``make vectors`` rebuilds them from the scenarios, and a
test fails if a committed file differs from the regenerated one.

Reference model
---------------

The bit-true model is written in Python with the standard library only, one
unit for each section of the specification. ``slice_group`` is the slicer
with the unrolled DFE, ``GainLoop`` holds the gain and DFE-tap states,
``NearTail`` is the transposed FIR, ``estimate`` rounds and saturates, and
``FarTail`` holds the frames, the history ring, the passes, the tap update,
the active configuration and the status snapshots. ``ComputeDomain`` steps
them at one gated edge in the order of the register transfers.
``ClockSchedule`` runs the reset synchronizer, the idle controller and the
root gate over every edge of ``clk``. The model reads ``NEAR_TAPS`` from the
RTL package, so the two cannot differ.

The management side is modelled at transaction level. ``PacketNode`` and
``ManagementRegisters`` decide for every word whether it is forwarded,
consumed or dropped. Because the two clocks are asynchronous, each
configuration transfer is given a capture window instead of a cycle:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Capture window
   * - write of CONTROL or STEP
     - 4 ns to 150 ns after its end word is offered; writes less than 16 management cycles apart share one window, 20 ns longer for each further write
   * - defaults after a management reset
     - 4 ns to 150 ns after ``mgmt_rst_n`` is sampled high
   * - configuration sent again after a compute reset
     - from edge 0 to 200 ``clk`` cycles after it

The active configuration is loaded at each frame boundary from the last
window that ended before it. Generation stops with an error when a boundary
falls inside a window that would change the configuration, because the
outcome would then depend on the bridge's timing, so every scenario places
its writes away from frame boundaries. The domain bridge's own sequences take
16 to 27 ``clk`` cycles from a write's end word to the capture, and 33 to 38
from edge 0 to the configuration sent again after a compute reset.

Each run is described by a scenario, ``tests/cases/NAME.json``: the number of
``clk`` edges, the spans of the resets and of ``eq_idle_req``, the sample
segments (PAM4 with ISI, wander and noise, uniform, held values, or the drift
pattern), the configuration by frame, the ``pkt_out_ready`` pattern and the
packets, each placed on a ``mgmt_clk`` edge. ``model/test_model.py`` holds
the model's own tests, each seen to fail on a deliberately wrong model.

Clocks in the testbench
-----------------------

Rising edge ``k`` of ``clk`` is at ``(k + 0.5) * 888 ps`` and rising edge ``j``
of ``mgmt_clk`` at ``j * 4000 ps + 1000 ps``, so no two edges coincide. Inputs
change 100 ps after an edge of their own clock.

Files of a run
--------------

All files are read with ``$readmemh``. Lines are hexadecimal words, and
``//`` comments are allowed.

``meta.hex``
  Eight 32-bit words: the number of lines in ``compute.hex``, in
  ``packets.hex``, in ``control.hex`` and in ``snapshots.hex``, the flags of
  the run (bit 0: print the workload figures), and three reserved words.

``compute.hex``
  One 104-bit word for each edge ``k`` of ``clk`` from 0. Bit 103 asks for the
  outputs to be compared after edge ``k``, bit 102 is ``rst_n`` and bit 101 is
  ``eq_idle_req`` as sampled at edge ``k``, bits 100:51 are ``eq_sample`` as
  sampled at edge ``k``, and bits 50:0 are the expected
  ``{dec_valid, dec_symbol, dec_error}`` right after edge ``k``.

``packets.hex``
  One 52-bit word for each packet word offered on the north port, in order.
  Bits 51:20 are the earliest ``mgmt_clk`` edge at which it is offered, bit 17
  is ``start``, bit 16 is ``end`` and bits 15:0 are the data. A word is
  offered until accepted, and the next one no earlier than the edge after.

``control.hex``
  One 4-bit word for each edge ``j`` of ``mgmt_clk``: bit 0 is ``mgmt_rst_n``
  and bit 1 is ``pkt_out_ready`` as sampled at edge ``j``.

``snapshots.hex``
  One 128-bit word for each change of what a status read may return. Bits
  127:124 are the kind (0 snapshot load, 1 root gate closes, 2 root gate
  opens, 3 compute reset begins, 4 compute reset ends), bits 123:96 are the
  ``clk`` edge after which the change is seen, and for a snapshot load bits
  95:0 are the six snapshots in address order, STATE (bit 0 only) in bits
  15:0 up to FAR_SUM in bits 95:80. STATE bit 1 follows from the gate
  events.

Management scoreboard
---------------------

The testbench keeps the management registers, decides for every accepted
word whether it is forwarded, consumed or dropped, and predicts the output
packets in order. A status read must return a value that the snapshot held
at some ``clk`` edge between the acceptance of the request's end word and the
start of its response, or UNAVAILABLE if the compute domain was in reset at
some edge of that window. No snapshot is captured during a compute reset, so
the bench of release 1.1 and later keeps the values from before a reset
current through it and makes the cleared snapshots current only when it ends;
release 1.0's bench makes them current from the reset's first edge. Every
forwarded word must leave within three ``mgmt_clk`` cycles when
``pkt_out_ready`` is high.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - sustained traffic with all adaptation on, status reads and forwarding, then an idle window with the compute clock stopped while packets for other ports are forwarded; prints the throughput and latency figures
   * - ``test=random``
     - random samples and steps at every bound, then clean traffic until the history ring has filled, so that the regressors of the oldest words move the far taps
   * - ``test=saturation``
     - samples at the format extremes, so that the estimate, errors, gain and taps saturate
   * - ``test=drift``
     - the largest step of each loop with a zero-mean error and the smallest regressors; the states must not drift
   * - ``test=reset_core``
     - compute reset alone in mid-traffic with a non-default configuration, a read waiting when it begins, and accesses in the first cycle after it
   * - ``test=reset_mgmt``
     - management reset alone in mid-transfer after an odd number of transfers and in the middle of a packet, and an access right after it
   * - ``test=sleep``
     - sleep and wake at several points of a frame and of a packet, with writes and reads to the sleeping port and forwarding for other ports
   * - ``test=packets``
     - own reads and writes, forwarding, back-pressure and malformed packets

Mutants that survive
--------------------

Sign-off's mutant check passes its bars (28 of 30 over all modules, 19 of 20
in control logic, in the draw of commit 2716ea6 and later). Three mutants
survive, and each was studied:

- Bit 1 of the slicer's error-saturation compare (``residual > 127``) cannot
  change the outcome: flipping it keeps the value inside its aligned block of
  four, and the threshold lies between two such blocks. An exhaustive check
  over all 65,536 inputs found no difference.
- Bit 5 of one reset write address of the near tail's regressor line leaves
  entry 4 uncleared by a reset. That entry leaves the line 49 gated edges
  after the reset, before near adaptation can start at the first frame
  boundary, so no output can show it.
- Inverting the load condition of the bridge's ``status_data`` makes it load
  the capture register in every management cycle but the one in which a read
  ends. In releases 1.1 to 1.3 the capture register loads with the
  acknowledge toggle, at least two management cycles before the management
  side sees the toggle, and holds still until the next status transfer, so
  both loads take the same snapshot and no output can show the change; it
  survived the draw of the release 1.1 configuration in run r38. In release
  1.0 a compute reset clears the capture register, and the two answers differ
  when it does so in the last management cycle before the acknowledge is
  seen. That is the bridge fault that release 1.1 repairs (section Domain
  bridge under a compute reset), and release 1.0's bench, whose scoreboard
  makes the cleared snapshots current from the reset's first edge, accepts
  both answers.

Release 1.1
-----------

Release 1.1 adds ESTIMATE_CLIPS (specification, section Estimate clip
count). The 1.0 model, bench and vectors stay as released. The model and the
bench of 1.1 are patches in ``eco/`` that ``make eco1-sources`` applies to a
copy in ``build/eco1/src``, together with the RTL patch. The same command
copies the eight 1.0 scenarios and the new one, ``eco/cases/clips.json``,
applies ``eco/cases.patch`` to three of them, and writes every run's vectors
into ``build/eco1/src/tests/cases/NAME/`` with the patched model. The 1.1
vectors are generated at build time and not committed.

The 1.1 ``snapshots.hex`` line is 144 bits: the kind in bits 143:140, the
``clk`` edge in bits 139:112, and the seven snapshots in address order in
bits 111:0, STATE in bits 15:0 up to ESTIMATE_CLIPS in bits 111:96. Word 5
of ``meta.hex`` gives the number of snapshots a line, 7, and the patched
bench refuses vectors that give another number, so it cannot run on the 1.0
vectors by mistake.

.. list-table::
   :header-rows: 1

   * - Run
     - What 1.1 adds
   * - ``test=saturation``
     - eleven ESTIMATE_CLIPS reads while the estimate sits at a rail in both epochs, two of them across the boundaries at which the count moves, one waiting when the compute reset begins (UNAVAILABLE) and one in frame -1 after it
   * - ``test=random``
     - four reads of a count that stays 0, since no frame clips
   * - ``test=packets``
     - a read and a write of 0x16 (the write answers ERROR), and the ERROR read moved from 0x16 to 0x17
   * - ``test=clips``
     - clips from the far tail alone, with the far tail switched by frame so that one frame clips from its second edge to its end and the next only at its boundary edge; a sleep in mid-frame with reads while asleep; reads across the boundaries where the count moves; a compute reset of 19 ``clk`` cycles (16.87 ns) in mid-frame and mid-traffic, with a read in the first management cycle after it
   * - the other five 1.0 runs
     - the seventh snapshot is checked wherever a status read meets it

The count's upper bits and its wrap at 2^16 need 65,536 frames, which no
bench run reaches in its time. ``make eco1-clip-count`` runs a unit bench
of the module that holds the count, ``tests/eco1_clip_count_tb.sv``, in the
four-state simulator. It drives frames of one to three edges with random
clips against a model of its own, and passes only after the count has
wrapped once, carried into bit 6 twice and held through a frame without a
clip. A fault that saturates the count at 0xFFFF makes it fail.

The model's own tests grew from 25 to 33. The new ones cover a rounded sum of
exactly 2047 or -2048 (no clip), a clip at the boundary edge against one at
the edge before, one count a frame however many edges clip, the wrap, a
sleep and a 19-cycle compute reset.

In the whole sign-off of the ECO configuration (run r21), the bench passed
its nine runs on the patched RTL, gate simulation passed them on the
resynthesized and the final netlists from four start states each, coverage
reached 98.97% of lines and 97.41% of branches, and the mutant check caught
28 of 30 over all modules and 19 of 20 in control logic. No mutant in the new
logic survived in that draw. The survivors are the three 1.0 mutants above
and their places have not changed.

Domain bridge under a compute reset
-----------------------------------

Release 1.1 also repairs the domain bridge (specification, section Domain
bridge). In release 1.0 a compute reset clears the capture register and the
acknowledge, so a status read whose snapshot was captured just before the
reset can end OK with the cleared value 0, and a read not yet answered can
find the bridge idle on the cleared acknowledge. The repair is the patch
``eco_bridge/rtl.patch``, applied after those of ``eco/``: the compute reset
leaves the capture register and the acknowledge as they are, both are held
at 0 only while the synchronized link-ready level is low, and the compute
half answers no request while it is in reset.
``eco_bridge/tb.patch`` changes the bench's status scoreboard as section
Management scoreboard describes.

The case ``tests/cases/bridge_reset.eco``, a scenario written by
``scripts/bridge_reset_case.py`` and copied into the patched sources as
``bridge_reset.json``, sweeps a compute reset ``clk`` edge by
``clk`` edge across the flight of a status read: 65 points, the reset
starting 0 to 64 edges after the read of GAIN or FRAMES is offered, each
after a frame boundary so that the snapshot is not zero, and each reset 96
edges long, longer than the read's flight, so that the only answers allowed
are OK with the snapshot captured before the reset and UNAVAILABLE with data
0. It runs only on the patched sources: ``make eco1-bridge-reset`` runs it
in the four-state simulator, and the sign-off configurations of releases 1.1
to 1.3 run it as an extra bench, which counts for their coverage and mutant
checks but not at a release. In run r38 it passed on the repaired RTL with
29 of the 65 reads answered UNAVAILABLE. With the repaired bench on release
1.1's RTL without the bridge patch it failed, eight reads of GAIN or FRAMES
answered OK with 0; with the old scoreboard that unrepaired RTL passed.

The second case of the fault, a read that finds the bridge idle on an
acknowledge cleared by the reset before the management side sees the reset,
cannot be seen in a simulation without delays: the synchronized reset
reaches the management side no later than the cleared acknowledge there, and
the bench may not reach inside the macro to delay either. The repair removes
it by construction, since the acknowledge no longer changes in a compute
reset while link-ready is high; no test shows it.

Releases 1.2 and 1.3
--------------------

Releases 1.2 (withdrawn in run r40) and 1.3 are release 1.1's netlist laid
out again, so their function is verified with release 1.1's bench, model
and vectors and its design file, ``eco/design.json``. Sign-off's bench,
coverage and mutant checks of the patched design run once for all of them
(``make eco1-bench`` in CI). What is new is the netlist of each layout: the
scan order, the scan enable tree, the repairs and the threshold voltages,
and in release 1.3 also which flops each compute chain holds and the SRAM
clock tree.
CI proves release 1.3's placed netlist equal to the patched RTL with
``scan_en`` held low (``make narrow-equivalence``). Sign-off proves each
final netlist equal to the synthesized one and to the patched RTL, and runs
the bench's nine runs on the final netlist from four start states each.
``make narrow-checks`` (``make rel12-checks`` for release 1.2) runs the
scan-shift simulation through all eight re-stitched chains of the final
netlist and the four-state run on the patched RTL, its synthesis and the
routed netlist.
