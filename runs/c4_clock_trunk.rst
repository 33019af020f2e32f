Runs c4 to c8: clock trunk and leaf trees against the insertion limit
=====================================================================

Run c4 is the committed clock stage on the placement of RTL 84b6578 (111,014 instances). It put
every sink of ``clk_core`` between 3.63 and 4.71 ns at ss, against the 3.5 ns limit. The arrivals
were taken apart by stage on that database (placement parasitics, ss late, 5% derates)::

   clk_core (in)              0.259   buf_2 driver of the port
   clock_root/Y               0.871   clkinv_16 into 0.580 pF, 2.4 mm of trunk, slew 0.619
   clock_trunk_1_1/Y          1.517   clkinv_16 into 0.338 pF
   clock_trunk_2_2/Y          2.309   clkinv_16 into 0.747 pF, 24 loads, slew 0.791
   clock_delay_121956/X       3.119   clkdlybuf4s15_1, 0.81 ns at that input slew (0.31 nominal)
   leaf tree of 228 registers 4.531   three levels, 1.3 ns

The trunk is slow at its last branches, where the domain roots hang. Forty ``clkinv_8`` roots
(0.020 pF of input each) load a branch with most of its 0.75 pF, and the slow edge then doubles the
delay of every delay cell and root below it. Leaf trees of 250 registers add 1.3 to 1.5 ns, and the
largest gated tree (596 registers behind one clock gate) 2.6 ns.

Each trial below is the clock stage alone, on a copy of the same placement, four threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sinks after repair (ns)
     - flop skew (ns)
     - setup ss / hold ff (ns)
   * - c4
     - committed script
     - 3.627 to 4.712
     - 0.361
     - -0.647 / +0.050
   * - c5
     - clkbuf_16 repeaters every 600 um of trunk
     - 4.825 to 5.909
     - 0.407
     - -0.655 / +0.051
   * - c6
     - sixteen leaf taps (one more trunk level)
     - 3.731 to 4.816
     - 0.528
     - -0.622 / +0.050
   * - c7
     - trees and gated trees cut at 120 registers
     - 3.566 to 4.855
     - 0.433
     - -0.645 / +0.050
   * - c8
     - c7 with a buffer at the trunk root and clkbuf_8 or clkinv_4 roots
     - 3.518 to 4.632
     - 0.293
     - -0.603 / +0.049

Repeaters cost more than they saved, because the trunk wire is not what limits it: 2.4 mm of met3
is about 370 ohm and 0.5 pF, so a repeated run paid three buffer delays for little less wire delay.
A further trunk level halved the load on each last branch but added an inverter stage. Smaller trees
were 1.0 to 1.2 ns, but twice as many roots then loaded the trunk. With light roots (c8) the last
branches arrive at 2.2 to 2.6 ns and every sink lies below 4.64 ns, which is the change taken
(commit 46aaa7d). A run with larger sink clusters in the tree builder gave the same arrivals as c8
to the picosecond and was stopped.

The limit needs the trunk under about 1.5 ns to its last branches. Three cell stages over the
4.1 mm from the west edge to the far branches cost 2.2 to 2.6 ns at ss with the strongest clock
cells of the library, and none of the four trials came near that. The miss stands in
``signoff/pending`` with the routed figure.
