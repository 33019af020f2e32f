Runs c10 to c22: repeated clock trunk and one domain per macro port
==================================================================

Run r2 put every ``clk_core`` sink between 3.40 and 4.53 ns at ss against the 3.5 ns limit, with
capture registers up to 0.293 ns from their macro's clock pin and clock-pin slews up to 444 ps at
tt. The committed clock stage on the current placement of the r2 floorplan (c9 again) shows the
cause, measured by stage (placement parasitics, ss late, 5% derates)::

   stage               load (pF)  loads   slew   arrival
   clock_root            0.579       2    0.881   0.909   clkbuf_16, 2.4 mm to the middle
   clock_trunk_1_0       0.349      10    0.453   1.667
   clock_trunk_2_1       0.823      26    0.868   2.498   last branch, 26 roots
   clock_trunk_2_2       0.759      28    0.805   2.483

Every stage drives a long wire and the attached roots, so its output slew is 0.45 to 0.87 ns, and
every cell below it is slowed again. Repeaters tried on that trunk (c5) made it slower for the same
reason. The roots stayed on the last branches, so those stages still drove 0.75 pF. The
``clkbuf_16`` repeaters cost two cell delays each, and each one took its input from a slow edge.
The wire itself is not the limit: 1,200 um of met3 is about 190 ohm, against some 700 ohm for a
``clkinv_16`` at ss (0.7 ns per pF in its table). A stage therefore costs 0.3 to 0.5 ns whatever its
length, and the line needs as few stages as a slew near 0.3 ns allows.

The new trunk in ``flow/cts.tcl`` is a repeated line of ``clkinv_16`` at most 1,200 um apart,
from a ``clkbuf_16`` at the west edge to the middle of the strip and then along equal branches to
the middle of each quarter. Each branch ends in four ribs, a near and a far one to each side, and
each rib carries the roots of half an eighth. A trunk stage drives 0.27 to 0.35 pF with a slew of
0.31 to 0.45 ns, and the branch ends are reached at 2.05 to 2.08 ns instead of 2.24 to 2.50 ns.
The slew is above the 0.25 ns aimed at: at 800 um (c11) it was 0.19 to 0.26 ns, but the branch ends
came 0.16 ns later. The clock
gates move to the middle of their registers, and the tree builder's root buffer is a
``clkbuf_16``. Each macro port is now one domain: a driver at the middle of its capture registers
feeds a ``clkbuf_8`` for every eight registers (at most 200 um apart) and a ``clkbuf_4`` beside the
macro's clock pin. Cells that the stage adds join the exclusive end region that they stand in, if
the placement has one, so the legalizer does not push them into the channel.

Final trunk of c22 (after repair)::

   stage               load (pF)  loads   slew   arrival
   clock_root            0.289       1    0.452   0.616
   clock_trunk_0_1       0.341       9    0.385   1.140
   clock_trunk_1_2       0.353      11    0.373   1.632
   clock_trunk_2_3       0.278       5    0.314   2.083
   ribs                  0.05-0.36  0-10  0.06-0.36  2.19-2.53

Schedule check on c19 (``scripts/check_schedule.tcl`` with ``SCHEDULE_DB``, placement estimate)::

   clk_core   -            6855   3.913   4.027   4.160       -   0.246  FAIL
   clk_core   ram_clock     368   3.105   3.249   3.400   3.227   0.173  FAIL
   clk_core   acc_loop      234   3.502   3.535   3.557   3.527   0.031  FAIL
   clk_core   peak_loop      33   4.068   4.080   4.093   4.027   0.066  FAIL
   u_ring.bank0.macro           3.266     3.181-3.293   3.163     3.105-3.163   0.085  pass

Every capture register now lies within 0.085 ns of its macro pin, and no register clock pin is over
150 ps at tt (worst 0.113 ns). Against r2 (routed and extracted) and c9 (same placement, placement
estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - r2 routed
     - c9
     - c19
   * - ``clk_core`` sinks (ns)
     - 3.40 to 4.53
     - 3.647 to 4.820
     - 3.105 to 4.160
   * - flop skew (ns)
     - not recorded here
     - 0.399
     - 0.246
   * - ``ram_clock`` worst from target (ns)
     - 0.354
     - 0.233
     - 0.173
   * - capture register worst from its pin (ns)
     - 0.293
     - 0.333
     - 0.085
   * - register clock pins over 150 ps at tt
     - 251 (worst 444 ps)
     - 112 (worst 281 ps)
     - 0 (worst 113 ps)

Each trial below is the clock stage alone on a copy of the same
placement, four threads. Slews at tt are read in a separate session with the tt Liberty.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sinks after repair (ns)
     - flop skew (ns)
     - setup ss / hold ff (ns)
     - register clock pins over 150 ps at tt
   * - c9
     - committed script
     - 3.647 to 4.820
     - 0.399
     - -0.045 / +0.051
     - 112 (worst 0.281)
   * - c10
     - ``clkinv_16`` every 600 um to the eighths, two ribs each, one domain per port
     - 3.465 to 4.638
     - 0.249
     - -0.013 / +0.051
     - not measured
   * - c11
     - 800 um, inverter at the edge, one rib per eighth from the quarter nodes
     - 3.245 to 4.630
     - 0.416
     - -0.008 / +0.050
     - 184
   * - c12
     - c11 at 1,200 um
     - 3.150 to 4.489
     - 0.428
     - -0.018 / +0.050
     - 184
   * - c13
     - c12, buffer at the edge, ribs repeated every 300 um
     - 3.079 to 4.405
     - 0.336
     - -0.011 / +0.051
     - not measured
   * - c14
     - c12, buffer at the edge, near and far ribs in parallel
     - 3.150 to 4.407
     - 0.298
     - -0.014 / +0.051
     - 184
   * - c15
     - c14, ``clkbuf_16`` tree root, port leaves of at most 200 um
     - 3.049 to 4.185
     - 0.258
     - -0.011 / +0.050
     - 8 (worst 0.150)
   * - c16
     - c15, trees of at most 60 registers
     - stopped: ribs up to 0.52 pF, latest tree 0.2 ns later
     -
     -
     -
   * - c17
     - c15, ``clkbuf_8`` port leaves
     - 3.105 to 4.185
     - 0.258
     - -0.011 / +0.050
     - 0 (worst 0.113)
   * - c18
     - c17, leaf taps also move along the trunk
     - stopped: taps moved later, goal 0.13 ns later
     -
     -
     -
   * - c19
     - c17, gates at their registers, end-region joins
     - 3.105 to 4.160
     - 0.246
     - -0.002 / +0.051
     - 0 (worst 0.113)
   * - c21
     - c19, at most four roots a trunk stage
     - 3.110 to 4.183
     - 0.275
     - -0.002 / +0.052
     - not measured

c20 stopped with an error because its script was edited while it ran. c22 is c19 with the trunk
table after repair, which is the script in ``flow/cts.tcl``.

The latest sinks came down by 0.66 ns, and the insertion limit is still missed: the flops lie at
3.91 to 4.16 ns against 3.5 ns, and the aim of 3.0 ns is not met. The trunk reaches its ribs at
2.2 to 2.55 ns, and a leaf tree then adds 1.3 to 1.6 ns (domain root 0.37 ns, tree root 0.5 ns,
leaf buffers 0.45 ns at ss). The farthest sink is as far along the trunk as on a straight line
from the west edge, so neither the line nor the ribs can take off much more. The next gains are in
the trees (fewer levels below each root) and in the heavy ribs (up to 0.36 pF, where
legalization moves the roots off the trunk line). ``ram_clock`` domains lie up to 0.22 ns from
their target at the clock stage, which the routing stage's balancing is meant to close. Not run:
routing, extraction, the routed schedule check, and a placement with the capture registers fixed
or with end regions. ``join_regions`` has run in the flow only with no region present, and once
outside it on a test region over the west end of this placement. Slews of the
internal clock pins (642 over 150 ps at tt, worst 0.59 ns at the ``clk_ring`` tree root) were not
worked on.
