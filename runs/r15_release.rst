r15: release 1.0
================

r15 built commit f250569 from a clean clone with an empty build folder,
eight cores for the layout, and then ran the sign-off a second time with
``--release`` on the same final database:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record FLOW_CORES=8
   signoff run signoff/portia_blw.toml --release --out build/signoff/release -j 8

The first took 36 minutes and the second 24. Compared with r14, the commit
adds the scan inputs' shift-mode setup arcs to the models, the Liberty check
over every model table, the hand-off trial, the hand-off SDC files without
the sign-off helper, and the faults of the project's own checks. The layout
inputs are those of r14, and the layout came out the same: the routed ECO
again inserted 886 buffers and resized 39, and every sign-off figure equals
r14's.

Sign-off
--------

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 70 s
           note: 10 faults are planted only at a release
   SIGNOFF PASS portia_blw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and with ``--release``:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 641 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS portia_blw: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals are the throughput (5,000 decisions per 1,000 cycles), the
forwarding latency (2 management cycles) and the outline (19,237 um2, at
most 19,237). The release run plants all 14 faults and catches each with the
message its entry names: a model that rounds a half down, a slicer that
breaks ties the other way, a packet flag left out of reset, an SLVT-only
netlist, a slow cell under the root clock gate, a cut scan link and a scan
enable tied low, leaky cells for the idle ratio, a narrower outline, a
Liberty arc moved by 6 ps, an abstract pin moved one track, two pins swapped
in the pin order file, a pin moved to another edge and a turned SRAM.

Sign-off's notes are those of r13 and r14: equivalence is compared with
``scan_en`` low and without the scan outputs, 1,332 of 23,443 compare points
of the RTL check rest on 20,000 random cycles, and the DRC deck ran on 40 of
the die's 200 windows.

Checks of the project's own
---------------------------

.. code-block:: text

   insertion: largest 243.6 ps at u_far_tail.u_sram3.u_macro/clk, limit 350.0 ps
   ss: 636 of the model's 636 port arcs compared (608 in func, 28 more in shift), 0 in no mode
   ss shift: 636 arcs compared, 0 over 5 ps, worst -0.70 ps at scan_out[3] late fall clk
   check-liberty: pass (0 faults)
   stack: ff: hold slack 81.3 ps on the joined packet paths, worst u_lower/pkt_in_ready -> u_upper/pkt_out_ready
   handoff-trial: column ff func: hold worst 79.2 ps (u_0/scan_out[4] -> u_1/scan_in[4]), 84 of 84 joined paths timed
   handoff-trial: pins: 163 of 163 signal pins agree in the pins file, the LEF and 6_final.def
   handoff-trial: sdc func: portia_blw.func.sdc loads on portia_blw.v with the kit's ss libraries: 2 clocks, 0 warnings
   handoff-trial: pass (9 sessions)
   scan-shift: PASS chain lengths 1046 1046 1046 1046 1046 1046 1047 270
   slvt-share: PASS SLVT 4446 of 52446 cells, 8.5% (limit 32%)
   utilization: PASS 56.9% (cells and SRAMs over the core; 57.4% with taps), outline derived at 54.0%
   idle-ratio: PASS 6.1% (limit 15%): standard cells idle 1.2201 mW over full load 20.0891 mW
   signoff: every step passed

The hand-off trial reads the LEF, each corner's model and the pin order file
of ``build/handoff`` as a chip team would. A column of four copies is timed
at each corner in both modes, and all 84 joins are timed (in the functional
mode the 21 joins of chains 0 to 6 keep only their hold, as in the macro's
own constraints). The worst setup margin is 3.31 ns on the packet path at
SS, and the worst hold 79.2 ps on a scan join at FF.

The trial failed twice before r15, on r13's views. In the shift mode it
found the 21 scan joins of chains 0 to 6 untimed for setup, because the
models were written in the functional mode, whose constraints cut the scan
inputs' setup; the models now take those arcs from a shift-mode model. It
also found that both hand-off SDC files sourced the sign-off tool's helper
for the mean clock arrival, which the hand-off does not hold; the files now
name the register that the helper chooses at SS, and give the same port
slacks at SS in both modes.

What r15 did not run: a flat timing run of a column in the sign-off timer
(a one-off comparison on r14's views agreed with the models within 1.1 ps
on every join at FF once the seam wires were joined, and is described in
the integration notes), and the hand-off SDC files in any timer other than
OpenSTA.
