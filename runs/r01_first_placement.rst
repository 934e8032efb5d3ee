r01: first placement at 32 taps
===============================

The first full synthesis of the RTL at 4b4beb6 gave 36,457 cells (6,667
flops, 318 SLVT clock gates, 16.1% SLVT) and a worst slack of -34.5 ps by
ideal clocks, on the far tail's product stage. The layout flow placed it in a
die of 182.25 by 91.8 um at 54.0% utilization.

Functional setup at SS came out at -1134 ps with 14.6 ns of TNS. Every
failing endpoint was a scan port of the compute chains, which the
constraints gave 1.8 ns against the 888 ps clock:

::

   flow: timing func at SS: setup WNS -1134.0 ps
   flow: timing func at SS without scan ports: setup WNS +11.5 ps, 0 endpoints failing

A 1.8 ns port budget cannot fit an 888 ps period. With ``scan_en`` low no
register takes ``scan_in``, and the placed netlist is proved equal to the
RTL, which reads no ``scan_in``, with ``scan_en`` held low. The functional
constraints therefore keep the 1.8 ns delays and the hold checks of the
compute chain ports, and cut only their setup checks, with that reason
written beside the exception. Shift mode times them in full.

Without the scan ports the worst path was the decision-to-estimate loop,
``u_slicer.dec_sum[1]`` to a near-tail partial sum, at +11.5 ps.
