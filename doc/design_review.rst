Design review
=============

Before design work the plan was examined by readers who had only the
requirements and the plan, and a second time later in the same way. Each
finding below came with a failing case. The plan and the specification were
fixed as stated, and no requirement was eased. The last column names the
test or run that covers the finding. Runs of the testbench are named by
their plusargs, and each of them passes on the RTL of the frozen design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the compute half of the bridge behind the root gate, a write or read to a sleeping port waits for the whole sleep and stalls packets for the other ports.
     - serious
     - The compute half runs on the clock ahead of the root gate, with its own gate for the copy and capture registers. Only a compute reset answers UNAVAILABLE.
     - ``test=sleep`` (writes and reads while asleep and around sleep entry, with forwarding for other ports)
   * - R2
     - A floor shift of the signed step lets a state move only downward at large shifts, so taps drift to saturation.
     - serious
     - The magnitude is shifted before the sign is applied, and each shift is bounded so the smallest regressor still moves one LSB.
     - ``test=drift``, and the model's own step tests
   * - R3
     - A compute reset alone returns the compute copy to defaults while the management registers still read the programmed values.
     - serious
     - The management side sends the whole configuration again when the compute reset ends, and adaptation waits for it.
     - ``test=reset_core``
   * - R4
     - After an odd number of transfers, a management reset makes a stale acknowledge look like the answer to the first new transfer.
     - serious
     - The request is realigned to the synchronized acknowledge after the reset, before any transfer.
     - ``test=reset_mgmt``
   * - R5
     - ``dec_valid`` stays high through a sleep, so a consumer takes the same outputs again on every cycle.
     - serious
     - The output registers load an invalid group before the root gate closes.
     - ``test=sleep`` (``dec_valid`` low on every sleeping edge, last valid set seen once)
   * - R6
     - An RVT clock tree with an RVT root gate inserts about 440 ps, beyond the 350 ps bound.
     - serious
     - Clock buffers and every clock gate are SLVT, flops LVT, and the tree is built with an upper-metal wire model.
     - insertion-delay script after the clock tree: 239.8 ps at SS, SRAM clock pins included (r09)
   * - R7
     - The idle controller's flops ahead of the root gate see the clock about 250 ps before the gated registers, beyond the port-register skew bound.
     - minor
     - The tree balances the ungated branch to the mean arrival, which still leaves about 500 ps for the root gate's enable.
     - sign-off ``clocks`` check (port-register skew 14.5 ps, r09); registers ahead of the gate 3.7 ps from the mean (r09); root-gate enable slack 172.8 ps (r08)
   * - R8
     - With 1.8 ns delays on both edges, the packet path of two stacked copies needs 4.4 ns in a 4 ns period.
     - minor
     - North and south pins are registered and constrained to 2.0 ns each.
     - stacked-pair check: the joined packet paths leave 3.28 ns of the 4 ns period at SS (r09)
   * - R9
     - A row of four SRAMs with tapped channels is longer than the east half of the die.
     - minor
     - Each row is two facing pairs, the inner two back to back, starting about 10 um west of centre.
     - floorplan check script and the sign-off tap rule in the early run, both in CI
   * - R10
     - The compute domain has over 6,000 flops and the management domain about 500, so eight equal chains would cross domains.
     - minor
     - Seven compute chains balanced among themselves and one management chain.
     - scan shift simulation: chains of 1046 (six), 1047 and 270 flops, none across domains (r09)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - If the bridge's request synchronizer sits behind a gate that the synchronized request opens, no edge ever reaches it and a status read waits forever. Enabling the gate from the raw request drives an ICG latch from an asynchronous signal.
     - serious
     - The synchronizers and the acknowledge logic run on the free clock. Only the copy and capture registers are gated, the copy enabled by the synchronized request or by the compute reset, and the capture register by the synchronized request or while link-ready is low (by the compute reset in release 1.0).
     - ``test=sleep`` (reads while the root gate is closed), crossings check
   * - S2
     - A compute reset that begins while a status read waits leaves the read pending for the whole reset, or lets a cleared acknowledge look like an answer with good status.
     - serious
     - A waiting read ends as UNAVAILABLE when the reset is seen. Link-ready drops, and request and acknowledge are realigned before the configuration is sent again. From release 1.1 a compute reset leaves the acknowledge and the capture register as they are, and both are held at 0 only while link-ready is low, so a read ends OK only on its own acknowledge; release 1.0 clears both in the reset and can answer OK with 0 (specification, section Domain bridge).
     - ``test=reset_core``; from release 1.1 ``test=bridge_reset`` for a read whose snapshot was captured before the reset (run r38). A cleared acknowledge taken as an answer cannot be shown without delays in simulation; the repair removes it by construction (verification, section Domain bridge under a compute reset)
   * - S3
     - A management reset in the middle of a packet leaves its tail to be joined to another packet, and a cut write can take effect.
     - serious
     - After a reset a node discards words until a start, a start inside an open request cancels it, and a write acts only at its end word.
     - ``test=reset_mgmt``, ``test=packets``
   * - S4
     - Closing the root gate two edges after the request freezes or invalidates groups that were accepted before the request.
     - serious
     - The gate stays open for four edges after the request, until the last valid group has left, and closes after the invalid one is loaded.
     - ``test=sleep`` (every group accepted before the request leaves valid)
   * - S5
     - Clearing the request toggle in a management reset makes the compute half see a new request with cleared data, and the running datapath takes the largest step.
     - serious
     - The request toggle and transfer register are not reset. The compute half ignores requests until the realigned link-ready level arrives.
     - ``test=reset_mgmt`` (non-default configuration kept until the defaults arrive)

Release 1.1
-----------

The request for release 1.1, the estimate clip count made as a functional
ECO on the release 1.0 database, was read against the requirements, the 1.0
design and the sign-off tool's rules for a frozen database (findings E1 to
E5). The plan of the change was then examined by a reader who had only the
requirements, the plan and the request, and who worked concrete cases
through it (findings A1 to A6). Each finding came with a failing case, and
each is fixed as stated. Runs named rNN are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Widening the status decode changes the next state of the register file's access registers and of the capture register. Their new cones arrive under new gate names, the old gates drive nothing and are swept, and a frozen placement that excepts only the new clock sinks fails on each removed cell.
     - serious
     - The swept cells are listed under the frozen table's ``except`` from the ECO's one-line-a-cell report, released cells are locked in legalization and kept from resizing, and the clock gates whose enables change are rewired, not replaced.
     - sign-off ``frozen`` on the ECO configuration: 59 cells swept and excepted, 17 new clock sinks, 0 released cells moved (r21)
   * - E2
     - Seventeen new flops beside the estimate logic all fall in one vertical chain strip, against the balance of the compute chains.
     - serious
     - Each new flop goes ahead of a flop of the shortest compute chain within 100 um. The bound is tightened by A4.
     - ``make eco1-scan-shift``: chains of 1,048 (three) and 1,049 (four) flops and 270, each flushed (r21)
   * - E3
     - A clip flag on the snapshots' boundary-enabled gate misses clips in mid-frame, and flops on the root gate's own output see the clock about 150 ps early, which costs setup on the estimate path and hold into the capture register.
     - serious
     - The flag is clocked from a leaf net of the root gate's tree and the count from the snapshots' clock gates, each beside registers of matching arrival.
     - ``test=clips`` (a clip in mid-frame); ``make eco1-clocks`` (every new register within 1 ps of its neighbours); sign-off slack (r21)
   * - E4
     - The bench drives ``rst_n`` on ``clk`` edges, and 18 cycles (15.98 ns) are below the four management cycles (16 ns) that the interface asks.
     - minor
     - One compute reset of 19 cycles (16.87 ns) in mid-traffic, with an access in the first management cycle after it.
     - ``test=clips``
   * - E5
     - A seventh snapshot does not fit the 1.0 snapshot line, and a change of the model in place would stop the 1.0 rounding fault's patch from applying.
     - minor
     - The model's change is a patch in ``eco/`` applied to a copy, and the ECO's vectors have a 144-bit snapshot line and a folder of their own under ``build/eco1/src``.
     - ``make check-vectors`` and the 1.0 faults in ``make signoff`` (r22)
   * - A1
     - A far sum out of range puts the estimate at a rail up to and including the boundary edge that replaces it. Whether that edge belongs to the frame that ends or to the one that begins decides whether an episode of k frames counts k or k + 1, and the model and the RTL could differ.
     - serious
     - The specification states the rule in edges: the frame that ends at boundary edge b holds edges b - 256 to b - 1, and a clip at the boundary edge counts in the frame that begins there. The flag restarts at each boundary edge with that edge's own clip.
     - model tests of a clip at the boundary edge and at the edge before it; ``test=clips`` (a far-sum episode and a frame whose only clip is its boundary edge)
   * - A2
     - A register on a free-running leaf ahead of the root gate keeps counting through a sleep, because the boundary enable stays high while the sequencer is frozen.
     - serious
     - Every new register is clocked through the root gate, and a check finds each one's gates by query.
     - ``make eco1-clocks``, with a fault that moves the flag onto the root gate's output; ``test=clips`` (reads while asleep)
   * - A3
     - The clip flag's fan-in cone is the estimate's rounding adder, so bringing in whole cones would add a second 35-bit adder on the flops that start the loop's last cycle.
     - serious
     - The patch reuses every released net that has the same value and reads the same registers, so the flag reads the estimate register's existing saturation select and no cell of the estimate's cone is added or swept.
     - the ECO's one-line-a-cell report (two cells for the flag); equivalence of the final netlist with the resynthesized one and with the RTL (r21)
   * - A4
     - The bound "1.0 spread plus the new flops" passes with all new flops in one chain.
     - minor
     - The bound is the 1.0 spread plus one for every seven new flops, 4 flops, and the insertion balances the chains.
     - ``make eco1-scan-shift`` with ``--max-spread 4``, and a fault that strings the new flops into one chain
   * - A5
     - No bench run reaches 2^16 frames, so the count's upper bits and its wrap are untested, and a count that saturates would pass.
     - minor
     - A unit bench of the module that holds the count drives frames of one to three edges past the wrap, against a model of its own. The sign-off bench may not reach inside the design, so the count is not preloaded there.
     - ``make eco1-clip-count`` (73,566 frames, one wrap, two carries into bit 6), with a fault that saturates the count
   * - A6
     - A decode slip that answers 0x17 with OK would pass runs that read only 0x16.
     - minor
     - All eight 1.0 scenarios run again with the patched model, and the packets run reads and writes 0x16 and reads 0x17.
     - the ECO bench's nine runs

Review of the release 1.2 request
---------------------------------

The request for release 1.2 was read against the requirements, the records
of release 1.1, the SRAM's timing view and the sign-off tool's rules for a
frozen database, goals and the list of open items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The frozen table's start is release 1.1's final database, which a build of release 1.2 alone never makes, so the frozen check cannot run in a clean build.
     - serious
     - ``make signoff`` built release 1.0, the 1.1 ECO and release 1.2 in turn; since release 1.2 was withdrawn in run r40, ``make rel12-final`` builds it after the other two.
     - the release run from an empty build folder; the fault ``rel12_pin_moved`` moves ``pkt_in_data[5]`` one M5 track and fails ``frozen``
   * - P2
     - The SRAM inputs need about 58 ps of hold at FF against a clock-to-output of 36 to 43 ps with a late SRAM clock, so hundreds of hold cells sit on the 512 write-data pins, which re-stitching does not touch.
     - serious
     - All 3,741 cells traced by stage and class before the first layout; the SRAM clock buffers fed from an earlier tree net.
     - the breakdown in the plan; trial r24 (6 hold cells on SRAM inputs, FF hold at the SRAM pins 23.3 ps at worst)
   * - P3
     - A goal on the list of open items makes the run SIGNOFF OPEN, and ``--release`` allows nothing open.
     - serious
     - A goal missed after three attempts stays listed with its best figure, release 1.2 is handed off with SIGNOFF OPEN, and ``--release`` is not claimed.
     - the release record
   * - P4
     - A stitch made only after the tree leaves the placed database with open scan inputs, and the floorplan check in CI fails; a check of the placed stitch alone never judges the final chains.
     - serious
     - The stitch by location stays at placement, and the re-stitch after the tree has its own check with a fault.
     - ``bash .ci/run``; ``make rel12-scan-links`` with the fault ``rel12_chain_longer``
   * - P5
     - One margin taken from the routed stage does not fit the tree and global-route stages, whose estimates differ more from sign-off.
     - serious
     - A margin for each repair stage from an endpoint-by-endpoint comparison with sign-off.
     - the comparison table in the plan; sign-off hold at FF with the hold cells by stage

Review of the release 1.2 plan
------------------------------

The plan's release 1.2 section, with its breakdown, was read by a reviewer who
had only the requirements, the request and the plan. It was read after the
clock-tree trials r23 to r26 and before the runs that fixed the release's
settings (r28 on).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``make signoff`` ran releases 1.0 and 1.1 only, so release 1.2 was never signed off by it.
     - serious
     - ``make signoff`` built release 1.2 after the 1.1 ECO, signed it off and ran ``make rel12-checks``, until release 1.2 was withdrawn in run r40.
     - the release run
   * - D2
     - The release 1.2 configuration had no fault, and the fault scripts named the 1.0 or 1.1 files by default.
     - serious
     - Five faults in ``signoff/portia_blw_rel12.toml``, each on the release 1.2 files: frozen pin, hold cells, chain spread, idle power, SRAM clock lead.
     - sign-off ``faults`` with ``--release``
   * - D3
     - On the trial figures the full load at SS (19.86 mW in r24) and the TT power goal are both missed unless the threshold swap recovers about 0.8 mW.
     - serious
     - The threshold swap covers the full load (18.88 mW in r30). The TT power goal is listed as missed with its best figure after three attempts.
     - ``make rel12-checks`` (idle-ratio); ``signoff/pending``
   * - D4
     - The threshold-voltage stage was not wired into the flow, and the hold-cell check asked for a stage database that no rule made.
     - serious
     - ``REL12_RECOVER_SCRIPT`` names the stage, which writes ``5_4_eco.odb`` before and ``5_route.odb`` after.
     - ``make rel12-final``, ``make rel12-hold-cells``
   * - D5
     - The new tree moves the register mean from 204 to 257 ps at SS, so a chip balanced for release 1.1 clocks release 1.2's registers about 30 ps late at FF and breaks hold at the west ports.
     - serious
     - Release 1.0's tree settings were tried in r27 and lose the SRAM clock lead. The new latency is carried by the views and stated in the integration notes, and the chip balances its tree again from release 1.2's views.
     - r27; the hand-off trial on release 1.2's views; the integration notes
   * - D6
     - The SRAM clock lead is set at 80 ps but built at 56 to 60 ps, nothing checks it, and the plan's ratio of FF to SS delays was off.
     - minor
     - The plan states the lead as built and the measured ratio (0.63), and ``make rel12-sram-lead`` bounds the lead at 40 to 100 ps at SS.
     - ``make rel12-sram-lead`` with the fault ``rel12_sram_clock_late``
   * - D7
     - The routed ECO times the nets it changes on global routes, whose largest optimistic difference is 7.95 ps, so its 4 ps margin has no basis for them.
     - minor
     - The routed ECO's margin is 8 ps.
     - sign-off hold at FF
   * - D8
     - In the flow's timer the gated registers are untimed in shift mode, so the swap cannot judge shift-mode setup there, and flop flavour moves scan-input hold at TT by about 1.5 ps.
     - minor
     - Shift mode runs at 100 MHz with over 250 ps of setup slack, and sign-off times both modes at SS, TT and FF after the swap.
     - sign-off ``slack`` on release 1.2
   * - D9
     - The 4 ps bound of the re-stitch was derived with release 1.0's 10 ps margin, and the limit of 600 crossings beyond it had no stated basis.
     - minor
     - The plan derives the bound for the 5 ps margin and states the limit's basis.
     - ``make rel12-scan-links``
   * - D10
     - The plan claimed that the hold-cell bound and the area goal follow from its estimate, while they are the release's goals and the estimate only shows them met.
     - minor
     - The plan says so.
     - read-through of the plan

Review of the release 1.3 request
---------------------------------

The request for release 1.3, release 1.1's function in a slot at most 150 um
wide, was read against the requirements, the records of release 1.2 and the
sign-off tool's rules for goals, faults and the list of open items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - No outline in a 150 um slot at 54% is about twice as wide as tall (148.1 by 129.6 um is 1.14), so the floorplan check's bounds of 1.8 to 2.3 fail and the outline script returns the released height.
     - serious
     - The derivative states its own outline rule, and the outline script and the floorplan check take the width and the proportion's bounds from settings that the released builds leave at 1.8 to 2.3.
     - ``make narrow-check-floorplan`` passing on the derivative's placement; the faults ``narrow_released_bounds`` (the released bounds fail it), ``narrow_outline_wider`` and ``narrow_outline_taller``
   * - N2
     - An outline picked by hand (150 by 124.2 um gives 55.7%, outside 54 +- 1%; a width of no whole number of sites leaves rows short of the core) fails the utilization and row checks.
     - serious
     - The outline is set from 54% of the frozen netlist with whole M8 pitches and whole sites, and the plan gives the derivation.
     - the outline table in the plan; the utilization check on the derivative's database
   * - N3
     - Margins quoted loosely from r32 (11 ps against a 99th percentile of 11.06 ps, the routed ECO at its own 2.38 ps) let an endpoint closed at +8 ps on global routes read about -5 ps at sign-off.
     - serious
     - The margins follow the plan's rule: 12 ps after the tree, 14 ps at global route and at the routed ECO.
     - ``make narrow-hold-agreement`` on the derivative's database, with sign-off hold at FF at least zero
   * - N4
     - If release 1.2's placement leaves CI, its floorplan check, placed equivalence and early run would run nowhere.
     - moderate
     - They join release 1.2's own checks, which ``make signoff`` ran until release 1.2 was withdrawn in run r40.
     - the release run's log
   * - N5
     - The grid's last VSS strap may end short of the east edge over the east SRAMs, and the packet pins' 2.0 ns is release 1.1's constraint, not the specification's 1.8 ns.
     - minor
     - The plan estimates the drop at the east SRAMs, and the constraints stay release 1.1's.
     - sign-off's IR check on the derivative

Review of the release 1.3 plan
------------------------------

The plan's section on the derivative was read before the first layout run by
a reviewer who had the requirements, the request and the plan, and the
layout scripts for checking its figures. The plan and the scripts were then
changed as stated below, and the first layout run used them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D11
     - With the released strap pitches counted from the west edge, the narrow core ends 10.1 um past its last M7 VSS strap and 14.6 um past its last M9 VSS strap, over the east ends of SRAMs 3 and 7, the case that gave 2.35% in a released trial. The plan's first estimate had the rails swapped and counted from the die edge.
     - serious
     - ``flow/pdn.tcl`` fits the M7 and M9 pitches to the core's width, so that the outer straps keep their released distances from both core edges (10.312 and 20.659 um in the narrow core, exactly 10.8 and 21.6 um in the released one).
     - release 1.0's floorplan DEF unchanged; sign-off's IR check on the derivative
   * - D12
     - The M7 and M9 offsets and pitches, the SRAM rows and the crossing limit of 600 are figures of the released layout, neither found by query nor taken from a setting.
     - moderate
     - The pitches are fitted by query (D11), and the rows come from ``SRAM_ROWS``. The crossing limit stays release 1.2's and is judged on the derivative's chains.
     - ``make narrow-check-floorplan``; ``make narrow-scan-links``
   * - D13
     - Lane ``e`` of the far tail uses SRAMs ``e / 4``, ``4 + e / 8`` and ``6 + e / 8``, so with SRAMs 0 to 3 north and 4 to 7 south every lane reaches both rows across an 84.2 um band, about 16,600 um more wire (7%) and 0.1 to 0.3 mW against 0.21 mW of headroom under the power goal.
     - moderate
     - Each row holds one half of the lanes' SRAMs: 0, 4, 6, 1 north and 2, 5, 7, 3 south.
     - wire length after global placement against release 1.2; routed wire length and sign-off power
   * - D14
     - The hold-cell estimate had no basis, and the 12 ps tree margin lies above the 10 ps on which the 4 ps scan-link bound was derived.
     - moderate
     - The estimate counts r32's endpoints under the new margins by each stage's own estimate. The bound stays 4 ps, and the links that fall between 10 and 12 ps are counted in the hold cells by class.
     - ``make narrow-hold-cells`` at 935 or below, by stage and class
   * - D15
     - The threshold-voltage stage's hold floor of 4 ps came from r22, not from the rule.
     - minor
     - The plan states the floor against r32's largest extraction difference of 2.38 ps.
     - sign-off hold at FF
   * - D16
     - The outline table's core widths for 23 and 25 pitches were not whole sites, and the plan said the patched netlist changes no row of it.
     - minor
     - Table corrected; the frozen netlist sets the outline, and the patched one fills 54.07% of it.
     - the utilization check on the derivative
   * - D17
     - The plan gave a hold cell a few microwatts at TT, so 700 cells would break the power goal, against its own estimate.
     - minor
     - About 0.09 uW a cell, from r32's 13 uW for 144 cells.
     - power by class from the derivative's sign-off run

Review of release 1.3's SRAM clock tree and chain dealing
---------------------------------------------------------

The plan's section Clock tree, SRAM lead and scan of the derivative was
changed after run r40, when two own checks missed on the layout with the
domain bridge's repair. A reviewer who had no part in the change read it
with the requirements and the plan alone and worked the cases below. The
plan was then corrected as stated. The review was held after the working
tree's runs r41 had built the change, not before them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D18
     - A feed picked by arrival alone could be a net of the 48 registers ahead of the root gate, or a net below another clock gate. The SRAM tree's eleven buffers and the eight SRAM clocks would then run while the port sleeps, or stop with an unrelated gate.
     - serious
     - The script tries only nets of the tree below the root gate that pass no other clock gate and no inversion, which the plan now states. r42 feeds the tree from the root gate's own output net.
     - the tree stage's log (feed net); ``make narrow-checks`` (idle-ratio)
   * - D19
     - The feed and root size are chosen by the mean of the eight pins, but the check bounds each pin. A root buffer beside a feed near the north row would put the rows about 35 ps apart, and the nearest north pin at about 109 ps of lead, over the 100 ps bound.
     - moderate
     - No change. The chosen feed is the root gate's net at mid-height on the west edge, about equally far from both rows. The plan states the reliance, and the pin-by-pin check shows a breach.
     - ``make narrow-sram-lead``, 65.9 to 71.4 ps in r42
   * - D20
     - Cutting the dealt strips at fixed flop counts could split a synchronizer pair or a buffered link, leave a first stage at a chain's end, or change two chain lengths and so two ``scan_out`` inversions.
     - moderate
     - Pairs and buffered links are units that are never split. A strip's edge takes whole units up to the exact placed length, and the script stops with an error if it cannot. The plan now states this.
     - ``make narrow-scan-links`` (first stages, lengths); ``make narrow-scan-shift`` (lengths, inversions)
   * - D21
     - The plan cited a rule holding low-slack flops to their nearest flop or 5 um that its section on the re-stitch does not state. A flop with 10 ps of slack that ends its leaf net's group can still link 15 um away.
     - moderate
     - The plan now states the reach rule and that such a link can exceed 5 um, and leaves it to sign-off's setup check.
     - sign-off slack, +23.6 ps at SS in r42
   * - D22
     - The 4 ps link bound rests on a 10 ps hold margin, under the derivative's 12 and 14 ps repair margins, so links within the bound can still take hold cells.
     - minor
     - As D14: the bound stays, and the hold cells by class count those links.
     - ``make narrow-hold-cells``, 215 on links across branches in r42
   * - D23
     - At a lead of 40 ps the write-data pins keep about 12 ps of hold at FF, under the 14 ps margin of the routed ECO, so the check's lower bound of 40 ps lets them take hold cells again.
     - minor
     - No change to the check's bounds. The layout keeps 65.9 ps, and the hold cells on SRAM inputs are counted by class.
     - ``make narrow-hold-cells``, 3 cells on SRAM inputs in r42
   * - D24
     - The plan's table of expected figures counted 8 SRAM clock buffers, where the tree has 11.
     - minor
     - Table corrected.
     - the plan
