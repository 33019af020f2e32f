Run r5: clean build with one flop for each RTL register
======================================================

Run r5 is ``make signoff RECORD=1 THREADS=12`` in a fresh clone with an empty build folder, first
of commit 645ab1b: the synthesis of runs n1 to n3 (one flop for each register of the RTL), the
antenna stage of its own and the route stage that keeps its database before any antenna round. The
floorplan, placement and clock scripts are those of r3 and r4. It is the run meant to close the
layout; it did not reach detailed routing in this session.

Synthesis to clock tree
-----------------------

::

   synth 57 s, scan 5 s, floorplan 11 s, gplace 38 s, place 1,565 s, cts 157 s (12 threads)
   synthesis: 56,773 cells, 8,071 flops (signoff's synth_cells: 56,765)
   place: instances 114421, cell area 618272 um2, utilization 47.0%
          setup repair at ss ended at -0.374 ns on 12 endpoints (u_corr.partial_common)
   cts:   sinks 3.150 to 4.240 ns at ss after repair
          ss setup -0.226 ns (TNS -0.538), ss hold +0.221, ff hold +0.050

The four-state reset simulation passes on this synthesis (``python3 scripts/four_state.py`` on
``build/bsd/synth/bsd.v``, 8 s).

Global route, first attempt
---------------------------

The global-route stage balanced the clock domains and repaired slew and capacitance
(2,558 slew and 42 capacitance violations; 2,128 cells resized, 808 buffers), then stopped in the
setup repair at its first move, inside the incremental global route::

   0* | ... |   -1.507 |  -186.3 |  -215.0 |  323 | u_corr.estimate\[32\]$_DFF_P_/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (119, 13) usage=65535 limit=2200

A usage of 65,535 is a count that went below zero. Run r4's netlist had passed the same step. The
repair now works on the global route's parasitics without the incremental route, and the whole
design is routed again after it (commit 888b1b0); the stage also keeps a database after the clock
balance. The stage was started again from r5's clock-tree database.

The first attempt also warned (RSZ-0104) on 160 nets of SRAM read-data pins with one pin, such as
``u_fft_memory.bank0.macro_data0[22]``: bits that no register reads. Run r4's global route gave the same 160
warnings.

Global route, second attempt
----------------------------

The stage ran again from r5's clock-tree database with commit 888b1b0 (2,494 s), then the antenna
stage (349 s). From ``groute.rpt`` and ``antenna.rpt``::

   global route: overflow 116                      (first route)
   ss setup -3.678 ns (TNS -460.3), ff hold -0.116 ns (TNS -0.518)   before balancing and repair
   global route after repair: overflow 91
   ss setup -0.635 ns (TNS -3.901), ss hold +0.230, ff hold -0.026 ns (TNS -0.081)
   antenna stage: global route overflow 132; 930 nets over the rule before repair, 11 after,
                  6,227 diodes

Clock arrivals on global-route parasitics were 3.326 to 4.975 ns at ss before balancing and 3.891
to 5.203 ns after it, against 3.543 to 4.669 ns for r4 from a tree of the same script and about the
same placement (r5's tree: 3.150 to 4.240 ns, r3's: 3.145 to 4.179 ns). The global route added
about 0.73 ns to the latest sink where it added 0.49 ns in r4. The router dropped the trunk's
wide-wire rule on 7 trunk nets to reduce congestion (GRT-0273), against 5 in r4; whether that
explains the difference was not measured. The ram_clock domains ended 3.891 to 4.410 ns against a
target of 4.166 ns, and the setup and ff hold misses that are left are for the ECO stage on the
routed layout.

The route stage was started and then stopped after a minute, since it could not end inside the
session; the databases up to the antenna stage are kept in the build folder.

Not run
-------

Detailed routing, the ECO stage, finish, the hand-off views and every sign-off check on r5's
layout. The ``rtl`` check of n3 on a routed layout.
