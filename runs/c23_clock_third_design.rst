Runs c23 to c43: express line to the east end (third clock design)
==================================================================

The repeated trunk of runs c10 to c22 (``flow/cts.tcl``) puts the ``clk_core`` flops of run r3's
placement at 3.145 to 4.179 ns at ss after the tree, and run r4's global route at 3.543 to
4.669 ns, against the 3.5 ns limit. Its record (``runs/c10_clock_repeated_trunk.rst``) gives the
cause: the binary trunk reaches the far quarter through as many stages as a straight line would,
its ribs add a stage of 0.35 to 0.45 ns ahead of every root, and each leaf tree adds 1.3 to 1.6 ns.

Design
------

Each trial is the clock stage alone on a copy of run r3's placement (current floorplan, RTL
2502560), two threads, placement parasitics, ss with 5% derates. The script of the last trial is
kept on the branch ``c23`` of the repository (commit 81e61cc) and is not in the flow:

- An express line of ``clkinv_16`` runs from a ``clkbuf_16`` at the west edge east along the centre
  channel to the east end, in four stages of about 1,100 um sized to equal loads (0.27 to 0.28 pF,
  slew 0.29 to 0.31 ns at ss). West of the east end it carries no root.
- At the east end, where a third of the registers stand across the full height, the express line
  feeds a line for each band (north, channel, south), so that no stage carries all of the end's
  roots.
- A local line from the same root, with stages at most 700 um apart, carries the roots of the
  west half and the middle.
- Every root drives its leaf drivers directly (in c23, the committed script, each rib fed a root
  and then three levels of buffers from the tree builder, some driving only 0.02 pF). Leaf trees
  hold at most 60 registers (120 before), and each macro port keeps its own domain with the capture
  registers on the leaf buffer of its macro's clock pin.
- The balancing of domains (``balance_domains`` in ``flow/clock_domains.tcl``) chooses delay cells
  that never pass the goal, keeps the delay it learns for each kind of root, and swaps a cell that
  overshoots for a shorter one or removes it; before, domains ended up to 0.45 ns past their goal.

Trunk of c36 after repair (ss late)::

   stage               x (um)  load (pF)  loads   slew   arrival
   clock_root              15    0.073       2    0.152   0.389
   clock_trunk_0_1         16    0.274       1    0.296   0.706   express line
   clock_trunk_0_2       1122    0.282       2    0.293   1.098
   clock_trunk_0_3       2226    0.283       2    0.312   1.506
   clock_trunk_0_4       3339    0.272       3    0.294   1.906
   clock_trunk_1_1..3    4094    0.24-0.38   6-9  0.27-0.41 2.28-2.38  end lines by band
   clock_trunk_2_1..4   16-1677  0.11-0.19   2-15 0.13-0.21 0.64-1.39  local line
   clock_trunk_3_1       2237    0.284      22    0.465   1.770
   clock_trunk_3_2       2785    0.113       3    0.181   2.096

The east end is reached at 2.28 to 2.38 ns, against 2.51 to 2.53 ns for the binary trunk's far
ribs at x = 4,144 um on the same placement (run r3's clock stage), and the trees below hold half as
many registers.

Trials
------

Figures from each trial's ``cts.rpt`` and ``scripts/check_schedule.tcl`` on its database
(placement estimate). c23 is the committed script on this placement (r3's tree again). c24 was
stopped. For c25 to c28 only the sink range after repair was kept: 2.964 to 4.058 (c25), 2.771 to
3.780 (c26), 2.511 to 3.705 (c27) and 2.535 to 3.738 ns (c28). What changed between the trials
was not written down, so only their figures are given.

.. list-table::
   :header-rows: 1

   * - run
     - all sinks after repair (ns)
     - clk_core flops (ns), spread
     - ram_clock (ns), target, spread
     - setup ss / hold ff (ns)
   * - c23
     - 3.145 to 4.184
     - not kept
     - not kept
     - not kept
   * - c29
     - 2.244 to 3.696
     - 3.019 to 3.436, 0.417
     - 2.244 to 2.816, 2.441, 0.375
     - -0.020 / +0.052
   * - c30
     - 2.239 to 3.687
     - 3.030 to 3.623, 0.593
     - 2.239 to 2.810, 2.449, 0.362
     - -0.012 / +0.052
   * - c31
     - 2.744 to 3.922
     - 3.414 to 3.922, 0.507
     - 2.744 to 2.993, 2.854, 0.139 (pass)
     - -0.027 / +0.050
   * - c32
     - 2.573 to 3.728
     - 3.377 to 3.728, 0.351
     - 2.573 to 3.136, 2.748, 0.388
     - +0.001 / +0.052
   * - c33
     - 2.436 to 3.747
     - 3.186 to 3.579, 0.393
     - 2.436 to 2.747, 2.523, 0.224
     - -0.008 / +0.052
   * - c34
     - 2.200 to 3.743
     - 3.174 to 3.743, 0.569
     - 2.200 to 2.770, 2.505, 0.305
     - -0.043 / +0.052
   * - c35
     - 2.307 to 3.480
     - 3.032 to 3.480, 0.448
     - 2.307 to 2.765, 2.408, 0.358
     - -0.060 / +0.050
   * - c36
     - 2.341 to 3.438
     - 3.075 to 3.438, 0.362
     - 2.341 to 3.172, 2.456, 0.716
     - -0.012 / +0.052

In c36 ``acc_loop`` (2.670 to 2.699 ns against 2.756) and ``peak_loop`` (3.294 to 3.297 against
3.256) pass, ``clk_dfe`` and ``clk_ring`` pass, and every capture register lies within 0.049 ns of
its macro's clock pin. The ``ram_clock`` group fails: the working banks' pins are at 2.70 to 2.95 ns
and the ring banks' at 2.34 to 2.49 ns, against one target of 2.456 ns.

Trials c37 to c43: the working banks' ports on the express line
----------------------------------------------------------------

Cause of c36's ``ram_clock`` miss, read in its report: a port domain was placed at the centroid of
its sinks with the macro pin counted at the macro's middle, so a write port's domain, which holds
only its pin, stood 340 to 600 um from that pin; and the port domains could only tap the local
lines, whose stages over the working banks arrive at 1.7 to 2.3 ns, with the pin or registers up to
1,300 um away, so the port trees took 0.9 to 1.4 ns. No tap of the local lines could meet the
target. The working banks' ports now hang on the express line itself (its third stage arrives at
1.5 ns) with light ``clkbuf_8`` roots, each on the stage of least cost, and delay cells make up the
rest. The balancing takes the delay cell nearest a group's need, and gives an unscheduled domain no
cell that puts its latest sink past the latest flop before latency.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_core flops (ns), spread
     - ram_clock (ns), target, worst offset
     - capture worst (ns)
     - setup ss / hold ff (ns)
   * - c37, c38
     - port roots at the middle of their registers, off the line (stubs of 100 to 530 um made
       the east end 0.25 to 0.5 ns later); stopped before the check
     - not reached
     - not reached
     - not reached
     - not reached
   * - c39
     - roots on the line, each working-bank port on its express stage of least cost
     - 3.177 to 3.507, 0.330
     - 2.323 to 2.576, 2.491, 0.168
     - 0.064
     - -0.116 / +0.052
   * - c40
     - c39 with the balancing change
     - 3.140 to 3.420, 0.280
     - 2.397 to 2.592, 2.489, 0.103 (pass)
     - 0.064
     - -0.029 / +0.052
   * - c41
     - c40 with a shorter third express stage; not kept (acc_loop 0.142 from its target)
     - 3.120 to 3.423, 0.304
     - 2.397 to 2.611, 2.480, 0.130 (pass)
     - 0.065
     - -0.008 / +0.052
   * - c42
     - c40 with a ``clkinv_1`` for the ``clkinv_2`` beside a macro pin on an inverted segment
     - 3.140 to 3.419, 0.280
     - 2.419 to 2.605, 2.489, 0.116 (pass)
     - 0.039
     - -0.029 / +0.052
   * - c43
     - c42 again from the script on the branch (comments differ only)
     - 3.140 to 3.419, 0.280
     - 2.419 to 2.605, 2.489, 0.116 (pass)
     - 0.039
     - -0.029 / +0.052

In c43 ``acc_loop`` lies 0.037 ns and ``peak_loop`` 0.044 ns from its target; the working banks'
write-port pins arrive at 2.589 to 2.605 ns, their read ports at 2.419 to 2.572 ns and the ring
banks at 2.455 to 2.592 ns against 2.489 ns. Every group and capture limit of the schedule check
passes at the clock stage, and every flop is under 3.5 ns.

Result and what was not run
---------------------------

The latest flop came down from 4.179 ns (r3's tree, the design in the flow) to 3.419 ns (c42 and
c43) at the clock stage, with every schedule group and capture register within its limit there.
That is 0.4 ns short of the aim of about 3.0 ns, and runs r4 and r5 added 0.49 and 0.73 ns to the
latest sink at global route, so the routed figure would still miss 3.5 ns unless the routing's
addition is cut. Slews of c36's express stages were 0.29 to 0.31 ns, of its end lines 0.27 to
0.41 ns and of one local stage 0.465 ns, above the 0.25 ns aimed at. The east end sat at about 3.25
to 3.3 ns before balancing in c36, so 3.0 ns at the clock stage looks out of reach on this placement
with the kit's ss delays. The design's script is on the branch ``c23`` of the repository (commit 81e61cc, which c43 ran)
and not yet in the flow. Its setup at ss after the tree is 0.017 ns worse than c36's, on a path from
the leaf tap ``clock_tap_2_channel1`` into the ``acc_loop`` register ``u_corr.sum_q_re[32]``, which
was traced and not fixed, and the eight port roots on the express line make the whole tree about
0.045 ns later than in c36. Not run or not measured: register clock-pin slew at tt, global route, routing,
extraction and the routed schedule check of this design.
