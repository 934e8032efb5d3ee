Portia-BLW specification
========================

Portia-BLW is the baseline wander canceller and slicer of one 10GBASE-T1
receiver port. Every cycle of the 1.125 GHz compute clock it takes five
equalized 10-bit PAM4 samples, subtracts an estimate of the baseline wander
that is formed from past decisions, slices the five symbols with a one-tap
loop-unrolled DFE and sends five decisions and five 8-bit errors east to the
FEC and the echo canceller's adaptation. A 16-bit packet stream on a 250 MHz
management clock carries configuration writes and status reads and passes
through the macro from north to south, so that four macros stacked in a
column share one management chain. The macro is hardened flat on ASAP7.

This document is the specification. It states every width, rounding rule and
cycle relation that the bit-true model (``model/blw_model.py``) implements and
that the RTL must match result by result. Ports and registers are tabled in
the interface description. Floorplan and clocking are in the physical plan.

Conventions
-----------

Symbol 0 is the earliest symbol of a cycle and sits in the lowest bits of
every five-symbol bus. A decision ``d`` is the level index 0 to 3 of the PAM4
levels, and ``a(d) = 2d - 3`` is the level (-3, -1, +1, +3). ``sgn(v)`` is +1
for ``v >= 0`` and -1 otherwise, so a zero error counts as positive.
``sat_N(v)`` clamps ``v`` to the range of an N-bit two's complement number.
``>>`` on a signed value is an arithmetic shift (floor).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
   * - Sample ``x``
     - 10
     - two's complement, LSB = 1 sample unit
   * - Wander estimate ``W``
     - 12
     - two's complement, 2 fraction bits (-512 to +511.75)
   * - Corrected sample ``Y = 4x - W``
     - 13
     - 2 fraction bits
   * - Gain ``G`` and DFE tap ``B``
     - 13 used, 21 in the adaptation state
     - 2 fraction bits; state = value << 8
   * - Error ``e``
     - 8
     - saturated, 2 fraction bits
   * - Decision sum ``s``
     - 5
     - odd integer -15 to +15, or 0 for an invalid group
   * - Four-cycle sum ``h``
     - 8 stored, 7 used
     - integer -60 to +60, even when all four groups are valid
   * - Error sum of a cycle ``E5``
     - 11
     - sum of the five 8-bit errors
   * - Near and far taps ``c``, ``f``
     - 16 used, 24 in the adaptation state
     - LSB = 2^-12 sample; state = value << 8
   * - Near sum ``N``
     - 26
     - LSB = 2^-12 sample
   * - Far sum ``F``
     - 34
     - LSB = 2^-12 sample

The used part of an adaptation state is ``state >> 8``. Every product is
exact and every sum is formed at full width, so nothing rounds except the
estimate.

LMS update
~~~~~~~~~~

Every adaptive quantity uses the same sign-error step:

``state = sat(state + sgn(err) * sgn(x) * ((abs(x) << 8) >> mu))``

with ``x`` the regressor, ``err`` the error that drives the loop and ``mu``
the configured shift. The magnitude is truncated before the sign is applied,
so the step has the same size in both directions and a zero-mean error gives
no drift. The shift is bounded so that the smallest regressor still moves the
state by one LSB: ``mu`` is 0 to 8 for ``G``, ``B`` and the near taps, and 0 to
9 for the far taps, whose regressor is even when its four groups are valid. The STEP register stores larger
values as the bound.

This specification defines the loops' arithmetic bit for bit, and promises
no convergence: it rates the canceller for no range of wander or of STEP
values and gives no time to converge from reset. For some wander and step
sizes the loops make the decisions worse than a slicer without
cancellation, and choosing STEP for a channel is left to the user of the
macro.

Cycle numbering
---------------

The compute datapath is clocked by the gated clock behind the root clock
gate. Its edges are numbered from 0, the first edge after a compute reset at
which its registers leave reset. Edge ``n`` captures sample group ``n``, and
"cycle ``n``" is the time from edge ``n`` to edge ``n + 1``. A register's value
in cycle ``n`` is the one loaded at edge ``n``. Group ``n`` is valid
(``V_n = 1``) when ``eq_idle_req`` was low at edge ``n``.

While the root gate is closed no gated edge occurs, so every rule below holds
unchanged across a sleep. The model counts edges of the free-running ``clk``
and knows which of them pass the root gate (see Idle and sleep).

Slicer
------

Group ``n`` is sliced with ``W_n`` (the estimate register in cycle ``n``) and
with ``G_n`` and ``B_n``, the used parts of the gain and DFE-tap states in
cycle ``n - 1``. For lane ``i`` (0 to 4):

- ``dp_i`` is the decision of lane ``i - 1``. For lane 0 it is lane 4 of group
  ``n - 1``, and 0 after a reset.
- ``Z_i = 4 x_i - W_n - B_n * a(dp_i)``.
- ``d_i = [Z_i >= -2 G_n] + [Z_i >= 0] + [Z_i >= 2 G_n]``, the count of true
  comparisons. Ties go to the upper level.
- ``e_i = sat_8(Z_i - G_n * a(d_i))``.
- ``s(n) = sum of a(d_i)`` when ``V_n = 1``, else 0.

Invalid groups are sliced like valid ones, so their decisions feed the DFE
chain, but they add nothing to the wander estimate and adapt nothing.

The RTL compares ``4 x_i - W_n`` against thresholds ``B a(p) + k G`` for each
possible previous decision ``p`` and each ``k`` in {-2, 0, 2}, registers the 60
comparison bits, and then resolves the five lanes with a chain of five 4:1
selects seeded by lane 4 of the previous group.

Outputs
-------

The decisions and errors of group ``n`` and ``V_n`` are loaded into the east
output registers at edge ``n + 4``. ``dec_symbol[2i+1:2i] = d_i``,
``dec_error[8i+7:8i] = e_i`` and ``dec_valid = V_n``. A consumer takes the
outputs at every edge of ``clk`` at which ``dec_valid`` is high, and the
outputs hold while the root gate is closed.

Gain and DFE-tap adaptation
---------------------------

The states ``GS`` and ``BS`` (21 bits) are updated at edge ``m + 4`` from group
``m`` when ``V_m = 1`` and adaptation of that loop is enabled in cycle
``m + 3``, with the step sizes of the active configuration in cycle ``m + 3``:

- ``GS = sat_21(GS + sum_i sgn(e_i) * sgn(a(d_i)) * ((abs(a(d_i)) << 8) >> mu_g))``
- ``BS = sat_21(BS + sum_i sgn(e_i) * sgn(a(dp_i)) * ((abs(a(dp_i)) << 8) >> mu_b))``

The five steps are added first and the sum is saturated once. ``G_n``
therefore holds the updates of groups up to ``n - 5``. After reset
``GS = 512 << 8`` (a gain of 128 samples per level step) and ``BS = 0``.

Near tail
---------

The near tail is an FIR with ``NEAR_TAPS`` taps (``K``, 48 in this design)
on the decision sums. It is built in transposed form. The decision sum
register holds ``s(j)`` in cycle ``j + 3``. At edge ``j + 4`` each partial sum
register is loaded:

- ``A_k = A_(k+1) + c_k * s(j)`` for ``k < K - 1``, and ``A_(K-1) = c_(K-1) * s(j)``,

where ``c_k`` is the used part of tap ``k`` in cycle ``j + 3``. ``N = A_0``
after edge ``j + 4`` is therefore the sum of ``c_k * s(j - k)``, each product
formed with the tap value of the cycle in which its decision sum was newest.

Tap ``k`` is updated at edge ``m + 5`` from group ``m`` when ``V_m = 1`` and
near adaptation is enabled in cycle ``m + 4``, with the step size of the
active configuration in cycle ``m + 4``:

``CS_k = sat_24(CS_k + sgn(E5(m)) * sgn(r) * ((abs(r) << 8) >> mu_n))``,
with ``r = s(m - 5 - k)``,

where ``E5(m)`` is the sum of the five errors of group ``m``. The regressor
is the decision sum that tap ``k`` multiplied into the estimate of group
``m``. All taps and partial sums are 0 after reset, and ``s`` before group 0
counts as 0.

Estimate
--------

At edge ``j + 5``:

``W = sat_12((N + F + 512) >> 10)``

with ``N`` from edge ``j + 4`` and ``F`` the far-sum register in cycle
``j + 4`` (0 when the far tail is disabled). This is rounding half up to a
quarter sample. ``W_(j+5)`` therefore contains ``s(j)``, so a decision reaches
the estimate that it corrects five cycles after it is sliced. ``W`` is 0
after reset.

Far tail
--------

Frames
~~~~~~

The far tail counts gated edges from reset. Frame ``p`` begins at edge
``256 (p + 1)`` and lasts 256 cycles, so frame -1 (edges 0 to 255) follows
each compute reset. During frame -1 the far tail writes zero to every word of
all eight SRAMs. At each frame-boundary edge (256, 512, ...) the active
configuration, the adaptation-allowed flag and the status snapshots are
loaded (see Configuration in the compute domain).

History
~~~~~~~

Entry ``j`` (0 to 63) of frame ``p`` is

``h = s_reg(256 (p + 1) + 4 j) + ... + s_reg(256 (p + 1) + 4 j + 3)``,

where ``s_reg(t)`` is the decision sum register in cycle ``t`` (``s(t - 3)``).
The history is a ring of 128 words of 16 entries. Frame ``p`` writes its
entries to word ``(4 p + j / 16) mod 128`` at position ``j mod 16``. Entries 0
to 7 of a word are in SRAM 6 and entries 8 to 15 in SRAM 7, entry ``e`` at
bits ``8 (e mod 8) + 7`` down to ``8 (e mod 8)``.

``H_p`` is the ring as it stands once every entry of frames up to ``p - 1`` is
written; ``H_0`` is all zero. Its word ``t`` (0 to 127) is ring word
``(4 p + t) mod 128``, so word 0 is the oldest.

Taps
~~~~

Tap address ``t`` (0 to 127) holds taps ``16 t`` to ``16 t + 15``. Tap ``e`` of
an address has its 16-bit used part in SRAM ``e / 4`` at bits ``16 (e mod 4) +
15`` down to ``16 (e mod 4)`` and its fraction byte in SRAM ``4 + e / 8`` at bits
``8 (e mod 8) + 7`` down to ``8 (e mod 8)``. The taps are 0 after the clearing
pass.

Pass
~~~~

During frame ``p`` (``p >= 0``) the far tail reads each tap address ``t`` and
history word ``t`` of ``H_p`` once, and writes each tap address back once:

``F(p) = sum over t, e of f(t, e) * H_p(t, e)``

using the taps as read, before their write-back. The far-sum register is
loaded with ``F(p)`` at the first edge of frame ``p + 1`` and is 0 until the
first edge of frame 1.

The write-back of pass ``q`` updates every tap when far adaptation is enabled
and allowed in frame ``q``, with the step size of frame ``q``:

``f(t, e) = sat_24(f(t, e) + sgn(E_q) * sgn(r) * ((abs(r) << 8) >> mu_f))``,
with ``r = H_(q-2)(t, e)``,

and writes the taps back unchanged otherwise. ``H_(-2)`` and ``H_(-1)`` count
as zero. ``E_q`` is the sum of ``E5(m)`` over the valid groups ``m`` from
``256 q - 7`` to ``256 q + 248``. These are nearly all the groups sliced while
``F(q - 2)`` was in use, whose errors ``H_(q-2)`` caused. The window ends eight
groups early, so that the sign is ready at the first write-back of the pass.

The tap SRAMs are read on even cycles and written back on odd cycles, 128 of
each. The reads of pass ``p`` start in the last even cycle of frame ``p - 1``,
so that the sum is complete at the first edge of frame ``p + 1``, and every
write-back of pass ``p`` falls in frame ``p``. No output shows the early read,
because that address and that ring word are not written between the read
and the start of frame ``p``. The history SRAMs are read in the same even cycles,
oldest word first, and take the four words of the frame in odd cycles after
the pass has read the words that they replace. The regressor words of
``H_(q-2)`` lie 8 words older than those read for the sum. Words 8 to 127 of
``H_(q-2)`` are words 0 to 119 of ``H_q``, read 8 reads earlier in the same
pass. Words 0 to 7 are overwritten by then, so the first four words read in
each of the two previous passes are kept in flops. With the last 8 words read
this makes a regressor store of 16 words (2,048 bits).

Configuration in the compute domain
-----------------------------------

The management side sends the whole configuration (CONTROL and STEP) as one
transfer. The compute side keeps the last transfer as its copy, and sets
``adapt_ok`` once a transfer has arrived since the last compute reset. At each
frame-boundary edge the active configuration is loaded from the copy and the
adaptation-allowed flag from ``adapt_ok``. A loop adapts in a cycle only when
its CONTROL bit and the allowed flag are both set in the active
configuration. After a compute reset the active configuration holds the
reset values of CONTROL and STEP and the allowed flag is 0.

A configuration change thus takes effect at the first frame boundary after
its transfer is captured. After a compute reset the management side sends the
configuration again within 40 management cycles of seeing the reset end (see
Domain bridge), which is inside frame -1 unless the port sleeps, so the
datapath adapts from frame 0.

Status snapshots are loaded at every frame-boundary edge: FRAMES counts the
boundaries since reset, including this one, and GAIN, DFE_TAP, ESTIMATE and
FAR_SUM take ``G``, ``B``, ``W`` and ``sat_16(F >> 10)`` as they stood in the
cycle before that edge. FAR_SUM reads ``F`` whether or not the far tail is
enabled. Edge 0 is not a frame boundary, so the first FRAMES value is 1, at
edge 256. STATE bit 0 takes the adaptation-allowed flag loaded
at the same edge.

Idle and sleep
--------------

The idle controller sits ahead of the root clock gate and samples
``eq_idle_req`` at every edge of ``clk``. Its count is the number of
consecutive edges, up to and including the latest, at which the request was
high, saturating at 5. The root gate passes the next edge of ``clk`` while the
count is at most 4, and always while the compute domain is in reset. A compute
reset clears the count. With the request held high across the end of a
reset, edges 0 to 4 therefore pass the root gate and it closes after them.

When the request is first sampled high at edge ``r``, the gate passes edges
``r + 1`` to ``r + 4`` and stops from ``r + 5``. Group ``r - 1``, the last
valid one, leaves the output registers at edge ``r + 3``, and edge ``r + 4``
loads the invalid group ``r``, so ``dec_valid`` is low from then on and
through the whole sleep, and the last valid set is seen exactly once. When
the request is first sampled low again at edge ``w``, the gate passes edge
``w + 1`` and every edge after it. A request that falls before ``r + 5`` causes
no sleep. Groups captured while the request is high are invalid, so after a
wake-up the outputs stay invalid and adaptation is held until the pipeline
has refilled with valid groups.

Resets
------

Both resets are asynchronous at the pins and are synchronized by two flops in
their own domain. A register that is reset is reset synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. Registers that are loaded
before they are read, such as the packet node's word registers and the domain
bridge's transfer and status data registers, are not reset, and neither are
the bridge's request toggle and the synchronizers of its compute half; the
bridge's acknowledge and capture register are cleared by the link-ready
level instead (section Domain bridge).

Compute reset (``rst_n`` low)
  The root gate is forced open for the whole reset, so every compute register
  is reset even while the port sleeps. The datapath, taps and estimate return
  to their reset values, ``dec_valid`` is low, the far tail runs its clearing
  pass in frame -1, and the active configuration returns to its reset values
  with adaptation not allowed. The management registers and the bridge's
  capture register keep their values, and the bridge's acknowledge changes
  only as section Domain bridge says. A status read
  that is waiting when the management side sees the reset, or that arrives
  during the reset, is answered at once with status UNAVAILABLE. A
  write during the reset updates only the management register. When the reset
  ends, the management side realigns the bridge and sends the configuration
  again, and the datapath adapts from the first frame boundary after it
  arrives.

Management reset (``mgmt_rst_n`` low)
  ``pkt_in_ready`` and ``pkt_out_valid`` are held low, the packet node drops
  any packet in progress, and CONTROL and STEP return to their defaults. The
  compute datapath keeps running on its current configuration. A transfer in
  flight completes with the values that it carried, because the transfer data
  register is not reset. The compute side ignores requests until the
  management side has realigned the request to the synchronized acknowledge,
  four management cycles after the reset ends, and raised its link-ready
  level. The defaults are then sent, and they take effect at the next frame
  boundary after they arrive. After the reset the packet node discards words
  until a start word.

Both resets together return the whole macro to its power-up state.

Packet node
-----------

A packet is a sequence of 16-bit words, the first with ``start`` and the
last with ``end`` (one word may carry both). The header word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - hop count
   * - 11
     - response flag
   * - 10:9
     - operation: 0 read, 1 write, 2 and 3 reserved
   * - 8:7
     - status: 0 OK, 1 UNAVAILABLE, 2 ERROR (0 in requests)
   * - 6:0
     - register address

A request has the response flag clear. A node consumes a request whose hop
count is 0 and answers it with a response of the same length, sent south. It
forwards every other request with its hop count decreased by one, and every
response unchanged, whatever its hop count. Words of a forwarded packet are
passed on as they arrive, and each leaves within three management cycles of
the edge at which it was accepted when ``pkt_out_ready`` is high. The node
itself adds two cycles of latency.

A well-formed request has two words: the header and a data word (ignored for
a read). The node acts on it when its end word is accepted, so a cut request
has no effect. The response repeats the header with the response flag set
and the status filled in, followed by the data word:

.. list-table::
   :header-rows: 1

   * - Request
     - Response status
     - Response data
   * - read of a management register
     - OK
     - register value
   * - read of a status register, compute domain running
     - OK
     - snapshot captured in the compute domain
   * - read of a status register, compute domain in reset
     - UNAVAILABLE
     - 0
   * - write of CONTROL or STEP
     - OK
     - register value after the write
   * - write of a status register, unknown address, reserved operation
     - ERROR
     - 0
   * - one word, or more than two words
     - ERROR
     - 0 in every word after the header

A response has the length of its request up to 65,536 words, and a longer
request is answered with 65,536 words. While the node receives a
request for itself, waits on the compute domain or sends a response, it
accepts no other word, so words leave in the order in which they arrived.

Malformed traffic is handled as follows. A word without ``start`` outside a
packet is accepted and dropped. A ``start`` inside a request for this node
cancels that request without effect or response, and begins a new packet. A
``start`` inside a forwarded packet is forwarded unchanged, as a data word of
that packet, which ends at its end word.

Domain bridge
-------------

The management half holds a transfer register (operation, status index and
the 32-bit configuration), a request toggle and a link-ready level. The
compute half holds the synchronizers, the acknowledge toggle, the
configuration copy and the status capture register. The compute half is
clocked ahead of the root gate, so transfers complete while the port sleeps.
Its synchronizers and acknowledge logic run on the free clock. Only the
configuration copy and the capture register sit behind clock gates of their
own: the copy's opens on the synchronized request of a configuration transfer
or in the compute reset, the capture register's on the synchronized request of
a status transfer or while the synchronized link-ready level is low.

A transfer is idle when request and acknowledge are equal. To start one the
management half loads the transfer register and toggles the request, and the
data stays stable until the acknowledge returns. The compute half acts on a
request only while its synchronized link-ready level is high and it is out of
reset. A configuration transfer loads the copy and sets ``adapt_ok``. A status
transfer captures the snapshot that the index selects. The compute half
toggles the acknowledge at the same edge.

The acknowledge and the capture register change only to answer a request,
and are held at 0 while the synchronized link-ready level is low, when the
management half has ended every read; the realignment then takes the
acknowledge anew, and at power-up this gives both a value. The compute reset
acts on neither. A status read therefore ends
OK only on the acknowledge of its own transfer, with the snapshot captured
for it, and the capture register holds that snapshot until the next status
transfer, so it is still while the management half takes it.

A write marks the configuration as pending, and a pending configuration is
sent as soon as the bridge is idle, so writes never wait on the compute
domain and only the latest values are sent. A status read waits until the
bridge is idle and its own transfer has completed, unless the compute domain
is in reset, in which case it ends at once as UNAVAILABLE, including a read
that was already waiting when the reset was seen. A read whose snapshot was
captured before a compute reset ends OK with that snapshot if its acknowledge
is seen before the reset, and UNAVAILABLE otherwise.

On a compute reset the management half lowers link-ready as soon as it sees
the reset. When the reset ends and its synchronizer has settled, it sets the
request equal to the synchronized acknowledge, raises link-ready, and sends
the configuration. A management reset does the same when it ends, after four
cycles for the acknowledge synchronizer to fill.

Estimate clip count (release 1.1)
---------------------------------

Release 1.1 adds one status register, ESTIMATE_CLIPS at address 0x16 with
status index 6, so that a cable fault or a wander beyond the canceller's
range can be told apart from ordinary adaptation at link bring-up. It is made
as an ECO on the release 1.0 database. The same ECO makes the domain bridge
as section Domain bridge describes it: release 1.0, kept as the ECO's base,
clears the acknowledge and the capture register in a compute reset, so that
a read caught by the reset can end OK with the cleared value. Nothing else of
the function and no port changes.

Gated edges are counted from 0 after each compute reset, as elsewhere in this
document. At gated edge ``t`` the estimate register is loaded with
``W = sat_12(R)``, where ``R = (N + F + 2^9) >> 10`` is the rounded sum. Edge
``t`` clips when ``R < -2048`` or ``R > 2047``, so that a saturation value is
chosen. A loaded 2047 or -2048 that comes from an in-range ``R`` is not a
clip.

The frame that ends at the frame-boundary edge ``b`` holds the gated edges
``b - 256`` to ``b - 1``, which are the edges whose estimates are used in
that frame's cycles. An estimate loaded at the boundary edge itself belongs to
the frame that begins there. At every frame-boundary edge, together with the
other snapshots, ESTIMATE_CLIPS is loaded with its previous value plus one,
modulo 2^16, if one or more edges of the frame ending there clipped, and with
its previous value otherwise. The first value is therefore loaded at edge 256
and counts the clips at edges 0 to 255. ``F`` changes only at boundary
edges, and ``W`` is formed from the ``F`` of the cycle before its edge. A far
sum that drives ``R`` out of range for ``k`` frames therefore puts ``W`` at a
rail from the edge after the boundary that loaded it up to and including the
boundary that replaces it, and such an episode counts ``k + 1`` frames.

Only gated edges count. While the root gate is closed nothing is loaded, and
the count and the record of the current frame hold, so the edges after a
wake-up continue the same frame. A compute reset clears both. Every rule of
the interface description for status registers holds for ESTIMATE_CLIPS: it
reads 0 until the first frame boundary after a compute reset, holds its value
while the port sleeps, answers UNAVAILABLE while the compute domain is in
reset, and a read across a frame boundary returns either snapshot.

In the RTL, a flag of the frame's clips is loaded at every gated edge from
the saturation select of the estimate register, and restarts at each
boundary edge with that edge's own clip. The count is loaded at the boundary
edge with the flag added. The flag is clocked from a leaf of the root gate's
tree and the count from the snapshots' clock gates, so neither sees an edge
while the port sleeps.

Design hazards
--------------

- A decision reaches the estimate five cycles after it is sliced, through
  the decision sum, one product, one addition and the rounding. This loop and
  the five-stage DFE select are the timing-critical paths and cannot be
  pipelined further without changing the model.
- The tap SRAMs are busy every cycle: reads on even cycles, write-backs on
  odd cycles. The history SRAMs are written only in odd cycles.
- The root gate's enable comes from the idle controller, so the path from
  ``eq_idle_req`` through the count to the gate is bounded by both the idle
  target and the insertion-delay bound.
- A status value read across a frame boundary can be either snapshot. The
  model gives both, and the testbench accepts either.

Unit boundaries
---------------

The units and their ports are instantiated in ``rtl/portia_blw.sv``. Signals
that cross between units have the following meaning. Cycle numbers are those
of the datapath.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``core_clk``
     - clock control, compute units
     - ``clk`` behind the root clock gate
   * - ``core_rst``
     - clock control, compute units and bridge
     - compute reset, active high, the output of the second synchronizer flop
   * - ``mgmt_rst``
     - clock control, management units
     - management reset, active high, the output of the second synchronizer flop
   * - ``core_sleeping``
     - clock control, bridge
     - the root gate is closed (read live in STATE bit 1)
   * - ``dec_sum``
     - datapath, far tail
     - the decision sum register, ``s(t - 3)`` in cycle ``t``
   * - ``error_sum``, ``error_sum_valid``
     - datapath, far tail
     - ``E5(m)`` and ``V_m`` in cycle ``m + 4``
   * - ``gain``, ``dfe_tap``, ``estimate``
     - datapath, far tail
     - used parts of ``GS`` and ``BS``, and ``W``, as registered, for the snapshots
   * - ``adapt_gain``, ``adapt_dfe``, ``adapt_near``
     - far tail, datapath
     - the loop's CONTROL bit and the allowed flag of the active configuration
   * - ``step_gain``, ``step_dfe``, ``step_near``
     - far tail, datapath
     - ``mu_g``, ``mu_b`` and ``mu_n`` of the active configuration
   * - ``far_sum``
     - far tail, estimate
     - the far-sum register ``F``, or 0 while the active configuration disables the far tail
   * - ``cfg_copy``, ``adapt_ok``
     - bridge, far tail
     - the compute copy of ``{STEP, CONTROL}``, and a configuration has arrived since the compute reset
   * - ``status_snapshot``
     - far tail, bridge
     - six 16-bit snapshots in address order from STATE (index 0, bit 0 only) to FAR_SUM (index 5)
   * - ``cfg_value``, ``cfg_send``
     - registers, bridge
     - ``{STEP, CONTROL}`` as held, and a one-cycle pulse after every write that changed or rewrote them
   * - ``status_read``, ``status_index``
     - registers, bridge
     - one-cycle pulse that starts a status read of index 0 to 5
   * - ``status_done``, ``status_unavailable``, ``status_data``
     - bridge, registers
     - one-cycle pulse that ends the read, with its outcome and data
   * - ``core_in_reset``
     - bridge, registers
     - the compute reset as synchronized into the management domain
   * - ``access_*``
     - packet node, registers
     - a register access, held from ``access_valid`` until the one-cycle ``access_done``

Model and vectors
-----------------

The bit-true model in ``model/`` (``blw_model.py``, the vector generator
``gen_vectors.py`` and the model's own tests ``test_model.py``) carries no
version number, and neither do the vector files, whose first line names
only the generator and the scenario. The model and the vectors are
therefore identified by the commit of their last change and by their
content, as git records it. ``git rev-parse COMMIT:model`` (or
``COMMIT:tests/cases``) prints the tree of any checkout for comparison.

.. list-table::
   :header-rows: 1

   * - Item
     - Last changed in
     - Git object
   * - model, ``model/``
     - eef5c8f
     - tree ``4a5abd8d5d4c5114929de0c3af572bca5e1f71b6``
   * - ``NEAR_TAPS`` (48), read by the model from ``rtl/blw_pkg.sv``
     - eef5c8f
     - blob ``a24b7057be4256dd68f85a52c659aa83445b5dc4``
   * - scenarios and vectors, ``tests/cases/``
     - a7333f3
     - tree ``5ed42fd9969384f444123cd7d4340a6b4088a9c9``

Commit eef5c8f is the RTL freeze. The vectors were regenerated there with
this model, and again in a7333f3, where only the random run was lengthened.
Up to the release commit f250569 neither the model nor the RTL has changed
since eef5c8f.

The frozen RTL was compared with these vectors in run r13 (commit 81a5134)
and again in the release run r15 (commit f250569), both of which hold the
trees above. The east outputs are compared with the model
result by result in every cycle, and the packet outputs are checked by the
testbench's scoreboard against the status values of the model's snapshots. Sign-off's bench ran the eight
runs below on the RTL, and its gate-level simulation ran them on the
synthesized and on the routed netlist, each from four start states. Every
run passed. The testbench takes the folder ``tests/cases/NAME/`` for the
plusarg ``+test=NAME``, and each folder holds ``meta.hex``, ``compute.hex``,
``packets.hex``, ``control.hex`` and ``snapshots.hex``, written by the model
from the scenario ``tests/cases/NAME.json``.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Scenario
     - Vector files
     - ``clk`` edges
     - Packet words
   * - ``+test=workload``
     - ``tests/cases/workload.json``
     - ``tests/cases/workload/``
     - 7,400
     - 657
   * - ``+test=random``
     - ``tests/cases/random.json``
     - ``tests/cases/random/``
     - 10,200
     - 144
   * - ``+test=saturation``
     - ``tests/cases/saturation.json``
     - ``tests/cases/saturation/``
     - 9,300
     - 52
   * - ``+test=drift``
     - ``tests/cases/drift.json``
     - ``tests/cases/drift/``
     - 7,000
     - 12
   * - ``+test=reset_core``
     - ``tests/cases/reset_core.json``
     - ``tests/cases/reset_core/``
     - 6,100
     - 151
   * - ``+test=reset_mgmt``
     - ``tests/cases/reset_mgmt.json``
     - ``tests/cases/reset_mgmt/``
     - 4,700
     - 118
   * - ``+test=sleep``
     - ``tests/cases/sleep.json``
     - ``tests/cases/sleep/``
     - 5,400
     - 353
   * - ``+test=packets``
     - ``tests/cases/packets.json``
     - ``tests/cases/packets/``
     - 4,400
     - 281

What each run exercises and the format of the files are given in the
Portia-BLW verification document (sections Runs and Files of a run).

Release 1.1 model and vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model of release 1.1 is the model above with ``eco/model.patch`` applied
(blob ``29041e62e2d1e83858c0667ec7a7022bda7ce313``), and its scenarios are
the eight above with ``eco/cases.patch`` applied (blob
``637ded8e57ec3b75aacac80fe84e389c902a681c``) and ``eco/cases/clips.json``.
``make eco1-sources`` writes the vectors of the nine runs from them into
``build/eco1/src/tests/cases/``, and they are not committed. The patched RTL
was compared with them in runs r21 and r22 (commit 3c13bee), where the nine
runs passed on the RTL, the resynthesized netlist and the final netlist of
the ECO. The verification document (section Release 1.1) gives the format
of their snapshot line.

Rebuilding and checking the vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make vectors`` regenerates every folder in ``tests/cases/`` from its
scenario and the model. ``make check-vectors`` regenerates them into a
temporary folder and fails when a committed file differs, is missing, or is
not one that the model writes. ``make model-test`` runs the model's own
tests. A change to the model, to a scenario or to ``NEAR_TAPS`` is committed
together with the regenerated vectors, and CI runs both checks. At commit
e8d4915 ``make check-vectors`` found the vectors of all eight runs equal to
the model's, ``make model-test`` passed its 25 tests, and ``make vectors`` in
a fresh clone left the working tree unchanged. Each command takes a few
seconds.
