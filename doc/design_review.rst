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
     - The synchronizers and the acknowledge logic run on the free clock. Only the copy and capture registers are gated, enabled by the synchronized request or by the compute reset.
     - ``test=sleep`` (reads while the root gate is closed), crossings check
   * - S2
     - A compute reset that begins while a status read waits leaves the read pending for the whole reset, or lets a cleared acknowledge look like an answer with good status.
     - serious
     - A waiting read ends as UNAVAILABLE when the reset is seen. Link-ready drops, and request and acknowledge are realigned before the configuration is sent again.
     - ``test=reset_core``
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
