Portia-BLW interface
====================

The macro has one compute interface on the west and east edges, clocked by
``clk``, and one management interface on the north and south edges, clocked by
``mgmt_clk``. The two clocks are asynchronous. Behaviour is specified in the
Portia-BLW specification. This page gives what can be seen at the ports and in
the registers, with the outcome wherever two requests meet on one address or
resource. It holds for releases 1.1 and 1.3, the releases that are handed
off, which have the same ports, registers and behaviour.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Description
   * - west
     - ``clk``
     - in
     - 1
     -
     - compute clock, 1.125 GHz
   * - west
     - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 250 MHz
   * - west
     - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low
   * - west
     - ``mgmt_rst_n``
     - in
     - 1
     - async
     - management reset, active low
   * - west
     - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - west
     - ``eq_sample``
     - in
     - 50
     - clk
     - five 10-bit samples, symbol 0 in bits 9:0
   * - west
     - ``eq_idle_req``
     - in
     - 1
     - clk
     - idle request from the equalizer
   * - east
     - ``dec_symbol``
     - out
     - 10
     - clk
     - five decisions, level index 0 to 3, symbol 0 in bits 1:0
   * - east
     - ``dec_error``
     - out
     - 40
     - clk
     - five 8-bit errors, symbol 0 in bits 7:0
   * - east
     - ``dec_valid``
     - out
     - 1
     - clk
     - the outputs carry a valid group
   * - north
     - ``pkt_in_data``
     - in
     - 16
     - mgmt_clk
     - packet word from the node above
   * - north
     - ``pkt_in_valid``, ``pkt_in_start``, ``pkt_in_end``
     - in
     - 1
     - mgmt_clk
     - word valid, first word, last word
   * - north
     - ``pkt_in_ready``
     - out
     - 1
     - mgmt_clk
     - the node accepts a word at this edge
   * - north
     - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - south
     - ``pkt_out_data``
     - out
     - 16
     - mgmt_clk
     - packet word to the node below
   * - south
     - ``pkt_out_valid``, ``pkt_out_start``, ``pkt_out_end``
     - out
     - 1
     - mgmt_clk
     - word valid, first word, last word
   * - south
     - ``pkt_out_ready``
     - in
     - 1
     - mgmt_clk
     - the node below accepts a word
   * - south
     - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

A word moves at a rising edge of ``mgmt_clk`` at which both ``valid`` and
``ready`` are high. The node above may lower ``pkt_in_valid`` before its word
is accepted. A word on ``pkt_out`` is held unchanged until it is accepted or a
management reset drops it. ``pkt_in_ready`` and every ``pkt_out`` signal come
straight from registers, so no combinational path runs through the macro.

Timing at the ports
-------------------

Edge 0 of the compute datapath is the second rising edge of ``clk`` after the
first edge at which ``rst_n`` is sampled high. Group ``n``, presented on
``eq_sample`` for gated edge ``n``, leaves on the east outputs at gated edge
``n + 4``. The idle request and its effect on the root gate are counted in
edges of ``clk``:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``eq_idle_req`` first sampled high at edge ``r``
     - edges ``r + 1`` to ``r + 4`` are clocked, ``dec_valid`` is low from edge ``r + 4``, no gated edge from ``r + 5``
   * - ``eq_idle_req`` first sampled low at edge ``w`` after a sleep
     - every edge from ``w + 1`` is clocked, and ``dec_valid`` is high again from edge ``w + 5`` if the request stays low
   * - ``eq_idle_req`` low again before edge ``r + 5``
     - no sleep; groups sampled with the request high are invalid
   * - ``rst_n`` low
     - every edge is clocked until the reset ends, ``dec_valid`` low

A management reset ends two ``mgmt_clk`` edges after ``mgmt_rst_n`` is
sampled high, and the node accepts words from the edge after that. A word
offered from one edge before ``mgmt_rst_n`` is sampled low until the reset
ends may be accepted and then lost.

``rst_n`` must stay low for at least four ``mgmt_clk`` cycles, so that the
management side sees the compute reset and sends the configuration again
after it. ``mgmt_rst_n`` must stay low for at least two ``mgmt_clk``
cycles, so that its synchronizer samples it low at one edge whatever the
phase. At power-up ``mgmt_rst_n`` must be low before ``rst_n`` is
released. Releasing both together is the normal case.

Registers
---------

Addresses are the 7-bit address field of a request header. The management
registers live in the management domain and are read at once. The status
registers are snapshots in the compute domain, loaded at every frame
boundary, and are read through the domain bridge.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - read/write
     - 0x001F
     - 0 adapt gain, 1 adapt DFE tap, 2 adapt near tail, 3 adapt far tail, 4 far tail enable; 15:5 read 0
   * - 0x01
     - STEP
     - read/write
     - 0x9866
     - 3:0 ``mu_g`` (max 8), 7:4 ``mu_b`` (max 8), 11:8 ``mu_n`` (max 8), 15:12 ``mu_f`` (max 9); a larger value is stored as the maximum
   * - 0x10
     - STATE
     - read
     - 0
     - 0 adaptation allowed (active configuration), 1 sleeping (root gate closed, read live); 15:2 read 0
   * - 0x11
     - FRAMES
     - read
     - 0
     - frame boundaries since the compute reset, modulo 2^16
   * - 0x12
     - GAIN
     - read
     - 0
     - ``G``, 13 bits sign-extended
   * - 0x13
     - DFE_TAP
     - read
     - 0
     - ``B``, 13 bits sign-extended
   * - 0x14
     - ESTIMATE
     - read
     - 0
     - ``W``, 12 bits sign-extended
   * - 0x15
     - FAR_SUM
     - read
     - 0
     - ``sat_16(F >> 10)``
   * - 0x16
     - ESTIMATE_CLIPS
     - read
     - 0
     - frames, of those ended since the compute reset, in which the estimate register was loaded with a saturation value, modulo 2^16

The status snapshots read 0 until the first frame boundary after a compute
reset. Any other address answers ERROR. The specification (section
Estimate clip count) states which edges belong to a frame and what counts as
a clip.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes to one register
     - applied in packet order; the compute domain receives the latest values, and an intermediate value may never be sent
   * - Write to CONTROL or STEP while a transfer is in flight
     - the register changes at the write's end word; the new configuration is sent after the acknowledge
   * - Read of CONTROL or STEP after a write
     - returns the written value (after clamping) in packet order
   * - Status read while a configuration transfer is in flight
     - the read waits for the bridge; the packet stream stalls behind it
   * - Status read across a frame boundary
     - either snapshot; the order is free
   * - Status read while the port sleeps
     - answered from the snapshots, which hold their last values; STATE bit 1 reads 1
   * - Status read while the compute domain is in reset, or waiting when the reset is seen
     - UNAVAILABLE, data 0
   * - Compute reset during a status transfer
     - OK with the snapshot captured before the reset, or UNAVAILABLE, data 0
   * - Write while the compute domain is in reset
     - updates the management register; sent when the reset ends
   * - Configuration captured in the same frame as another
     - the later capture wins at the frame boundary
   * - Management reset during a transfer
     - the transfer completes with the values that it carried; the defaults follow
   * - Compute reset during a configuration transfer
     - the transfer may be lost; the full configuration is sent again after the reset
   * - Request for this node cut by a new start
     - no effect and no response; the new packet is processed
   * - Words without start after a reset or outside a packet
     - accepted and dropped

Conformance
-----------

The east outputs were compared in every cycle, result by result, with the
bit-true model of commit eef5c8f through the vectors of commit a7333f3. The
packet outputs were checked by the testbench's scoreboard, which is written
from the specification and takes the status values from the model's
snapshots. The specification (section Model and vectors) identifies the
model and the vectors by their content and lists the vector files of each
run. In runs r13 and r15 the eight runs of the testbench passed on the RTL, on the
synthesized netlist and on the routed netlist. The runs that exercise each
part of this page are:

.. list-table::
   :header-rows: 1

   * - Part
     - Runs (``+test=``)
   * - ``eq_sample`` to ``dec_symbol``, ``dec_error`` and ``dec_valid``
     - every run
   * - ``eq_idle_req`` and the root gate
     - ``sleep``, ``workload``, ``reset_core`` (a compute reset while the port sleeps)
   * - ``rst_n`` in mid-traffic
     - ``reset_core``, ``saturation``
   * - ``mgmt_rst_n`` in mid-transfer and mid-packet
     - ``reset_mgmt``
   * - Registers, clamping and ERROR answers
     - ``packets``, ``random`` (every STEP bound and values above it)
   * - Where requests meet
     - ``packets``, ``reset_core``, ``reset_mgmt``, ``sleep``, ``bridge_reset`` (a compute reset swept across a status read, run r38)
   * - Forwarding
     - ``packets``, ``workload``, ``sleep``
   * - Back-pressure on ``pkt_out_ready``
     - ``packets``
