r08: first routed layout and whole sign-off
===========================================

The RTL of eef5c8f went through the clock tree, routing, fill and GDS on
eight threads in 3 min 21 s, and the whole sign-off ran in 19.4 minutes.
Timing, routing, DRC, LVS, equivalence and the benches passed. Four checks
failed:

::

   FAIL  crossings    94 crossings with no [[crossing]] entry
   FAIL  ir           drop/VSS: 2.3473 % (at most 2), 16.4 mV at u_far_tail.u_sram3.u_macro (188.47, 85.656)
   FAIL  electrical   port_buffers: scan_out[3], scan_out[4], scan_out[5], scan_out[6] meet logic with no buffer
   ERROR record       runs/signoff.csv has no row for portia_blw

Crossings: the configuration listed none yet. Entries now name each reset
pin's synchronizer, the compute reset's synchronizer into the management
domain, the bridge's toggles and link-ready level, and the transfer and
capture registers qualified by them. The check then passed 8 of 8 items.

IR drop: the worst point was SRAM 3 in the north-east corner. The M7 straps
came every 21.6 um, and at the east end of the die no VSS strap on M7 lay
near an M9 strap, so the SRAM's current ran along the narrow M8 straps. With
M7 straps every 10.8 um the drop fell to 1.12% (7.8 mV).

Port buffers: the last flops of four compute chains drove their
``scan_out`` ports and functional logic from one net. The hook after the
clock tree now puts a buffer on every port that lacks one.

Two more faults showed on the way to a clean route. With an SRAM row on the
core edge, 552 south-row pins lay half an M4 track off and global routing
stopped; the rows now sit on the nearest M4 track. The M5 straps over the
SRAMs left their via stacks 34 nm from the pins of SRAMs 1 and 5, which left
295 pin-access violations; the straps now fall in the widest gap between
SRAM pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes
   * - setup at SS, func
     - +28.2 ps
     - +28.5 ps
   * - hold at FF
     - +8.0 ps
     - +6.7 ps
   * - IR drop, worst rail
     - 2.35% (VSS)
     - 1.12%
   * - insertion delay at SS, SRAM clock pins included
     - not measured
     - 239.8 ps
   * - router violations
     - 0
     - 0
   * - sign-off checks failing
     - 4
     - 1 (record)
