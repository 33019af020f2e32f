Runs c23 to c36: express line to the east end (third clock design)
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
kept on the branch ``c23`` of the repository (commit 52ce547) and is not in the flow:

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

Result and what was not run
---------------------------

The latest flop came down from 4.179 ns (r3's tree) to 3.438 ns (c36) at the clock stage, 0.56 ns
short of the aim of about 3.0 ns that leaves room for the 0.4 to 0.5 ns that global routing added
in run r4. The design is not in the flow: its ``ram_clock`` domains are up to 0.716 ns from their
target, which the global-route stage's balancing would have to close, and that was not tried.
Not run or not measured: register clock-pin slew at tt, global route, routing, extraction and the
routed schedule check of this design. Slews of the express stages are 0.29 to 0.31 ns,
of the end lines 0.27 to 0.41 ns and of one local stage 0.465 ns, above the 0.25 ns aimed at. The
east end sits at about 3.25 to 3.3 ns before balancing, so 3.0 ns at the clock stage looks out of
reach on this placement with the kit's ss delays. The exact script of c36 was kept outside the
repository with its report and database; the branch ``c23`` (52ce547) holds the same design.
