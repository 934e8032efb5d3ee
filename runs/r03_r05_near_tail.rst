r03 to r05: the near tail at 48 taps
====================================

At 48 taps (r03) placed setup at SS missed by 58.8 ps, on 29 endpoints, all
in the near tail:

::

   u_near_tail.tap[44].state[15]/QN   SDFHx1_ASAP7_75t_L  fanout 9  slew 163 ps  125 ps
   ... multiplier and adder of the tap, 13 full adders ...
   u_near_tail.tap[44].partial[21]/D  arrival 885.8 ps, required 827.1 ps, slack -58.8 ps

Synthesis had built each product of a tap and the decision sum from a booth
encoder of ``dec_sum`` that all 48 taps shared, behind two levels of weak
buffers, and then a ripple of full adders into the partial sum.

r04 freed the scan flops for resizing. Repair then moved the tap registers to
RVT and the miss grew to 93.5 ps, so the scan flops stay fixed after the
swap.

r05 moved the booth coding of the decision sum into the slicer, which now
registers the radix-4 digits with one copy for every eight taps, and each
tap adds three selected partial products into its partial sum. The bench
passed unchanged. The near tail no longer limited, but the worst path moved
to the far tail's tap update, which synthesis had left as a ripple chain of
RVT full adders from the step register:

::

   u_far_tail.u_config.step_far[0]/QN -> u_far_tail.u_update.write_data[16]/D   slack -120.1 ps
   TNS -4668.9 ps, 228 endpoints

r06 kept the RTL of r05 and had synthesis aim at 92% of the period, since
placed timing had come out 60 to 120 ps behind its estimate. The far-tail
update no longer appeared among the failing paths, the cell count rose by
1,324 to 46,175, SLVT stayed at 16%, and placed setup at SS was met:

::

   flow: timing func at SS: setup WNS 21.9 ps, TNS 0.0 ps, hold WNS -2.1 ps
   flow: worst path: u_slicer.dec_sum_booth[16]/QN -> u_near_tail.tap[19].partial[24]/D
   flow: timing shift at SS: setup WNS 354.5 ps, TNS 0.0 ps
