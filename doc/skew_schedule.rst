Skew schedule
=============

The core clock is balanced for most registers and deliberately skewed for three groups. Each
group has its own leaf nets, so its latency can be set without disturbing the rest of the tree.
This note gives the groups, their targets and the reasons, and how the routed arrivals are
checked against them.

Clock structure
---------------

``clk_core`` enters at the middle of the west edge. A trunk runs east along the centre channel on
met3, at double width and spacing, from a buffer at the edge to the middle of the strip, and from
there splits into equal branches that end at the middle of each quarter. Every run is a repeated
line of ``clkinv_16`` cells at most 1,200 um apart, so that each stage drives one stretch of wire
and the next stage (0.2 to 0.35 pF) instead of 0.34 to 0.75 pF as in the three-stage trunk of
run c4. From the end of each branch four ribs run out, a near and a far one to each side, and each
rib carries the domain roots of one half of an eighth of the strip. The tree builder builds only
the nets below the ribs:

- one tree for each leaf tap: the unscheduled registers of one eighth of the strip in the south
  strip, the centre channel or the north strip, cut into parts of at most 120 registers;
- one tree for each clock gate, and a copy of the gate for each further eighth that its registers
  reach and for each further 120 registers, so that no gated tree spans the whole FFT cluster;
- one tree each for ``acc_loop`` and ``peak_loop``.

Each macro port is one ``ram_clock`` domain that the clock stage builds itself: a driver near the
middle of the port's read-data edge feeds a leaf buffer for every eight capture registers and one
buffer beside the macro's clock pin, all at the same depth. The buffer beside the pin also keeps
the long wire from the trunk off the macro's small antenna gate area.

Every gate and domain root is a buffer (``clkbuf_8``) on the trunk line, or an inverter
(``clkinv_4``) where the trunk branch carries the clock inverted. Both have small inputs, because
forty ``clkinv_8`` roots once loaded one branch with 0.75 pF. After the trees are built, each root
except the leaf taps' is moved to the trunk stage that arrives latest while still leaving room for
its target, and delay cells ahead of the root make up the rest.

Placement estimates of the clock wires differ from the routed ones by up to 0.3 ns, most on the
wires to the macro pins. The routing stage therefore measures the domains again on global-route
parasitics and changes or adds delay cells before detailed routing. The tree builder ignores
``set_clock_latency``, so no latency is set in the constraints. ``clk_dfe`` and ``clk_ring`` get
a strong buffer at their pins and a plain tree.

Targets
-------

Targets are offsets from the mean arrival of the unscheduled ``clk_core`` registers, at ss with
5% OCV (late rising edge). The flow and the check both read them from this table.

.. table:: Scheduled groups

   =========== ========== ================================================================
   Group       Offset     Sinks
   =========== ========== ================================================================
   ram_clock   -0.80      ``clk0`` and ``clk1`` of the eight macros, and the read capture
                          registers of each bank (``port0_read_data``, ``port1_read_data``)
   acc_loop    -0.50      the running sums of the correlator (``sum_*`` in ``u_corr``)
   peak_loop   +0.00      the two largest peaks with their positions, and the magnitude sum
                          (``best_first``, ``best_second``, ``magnitude_sum`` in ``u_peak``)
   =========== ========== ================================================================

ram_clock
   Read data leaves a macro after the falling edge and is driven unknown 1 ns after the next
   rising edge. No timing arc describes that output hold, so STA cannot see a capture register
   clocked late against its macro. Each capture register must therefore lie within 0.15 ns of its
   own macro's clock pin (port 0's registers against ``clk0``, port 1's against ``clk1``). The
   whole group is clocked 0.8 ns early: the operand transport from the capture registers to the
   butterflies gains 0.8 ns, which the short address and write paths into the macros give up.
   The clock pin and the capture registers of each port hang below one driver, so that only the
   domain as a whole is moved to its target and the registers stay with their pin.

acc_loop, peak_loop
   A running sum and the compare-and-replace of the peaks are one-cycle loops, and a loop cannot
   borrow time from itself. Each group is therefore held at one latency. Its offset balances the
   worst placed slack into the group against the worst slack out of it. The clock stage prints
   that balancing offset from the placed database (``LOOP GROUPS AT PLACEMENT`` in
   ``cts.rpt``), and we copy it here, rounded to 0.05 ns, when it moves by more than 0.1 ns.
   Positive offsets add to the insertion delay, so they stay small.

Limits
------

- Insertion delay at most 3.5 ns at every sink.
- Skew at most 0.6 ns among the unscheduled registers of each clock.
- Every sink of a group within 0.15 ns of the group's target.
- Every capture register within 0.15 ns of its macro's clock pin.

A late group costs hold on short paths and on scan chains. The placement stage keeps each group's
registers together on its chain, and the hold buffers are checked against their budget of 8% of
the standard-cell area.

Checking
--------

``make check-schedule`` reads the routed database in a session with only the ss corner loaded,
extracts it (or reads ``SCHEDULE_SPEF``), and prints, for each clock and group, the sinks, the
smallest, mean and largest arrival, the target and the worst error. It fails on any limit above.
A limit can be tightened for a trial run (``SKEW_NS=0.05``), never loosened.

Measured arrivals
-----------------

The first clock tree (run c1, on the placed netlist of run p1, 153,424 instances, placement
parasitics, ss late) gave the figures below. They are estimates from placement, and the routed
arrivals of run c76 under Routed arrivals replace them.

.. table:: First clock tree on the placed design

   ================================== ======== ======== ========= =========================
   Sinks                              Min (ns) Max (ns) Target    Result
   ================================== ======== ======== ========= =========================
   unscheduled flops                  4.29     4.75     \-        skew 0.46, insertion over
   ram_clock, macro pins and captures 3.51     3.97     3.57      off by up to 0.36
   acc_loop                           4.40     4.59     4.37      off by up to 0.23
   peak_loop                          4.40     4.44     4.37      within 0.07
   ================================== ======== ======== ========= =========================

Every sink is over the 3.5 ns insertion limit. The trunk takes about 2.3 ns to its last branch and
a leaf tree of 250 registers about 1.7 ns at ss. The placed slack of the correlator sums (9.6 ns
into the group, 4.6 ns out of it) allows ``acc_loop`` to be taken well earlier than the flops.

Routed arrivals
---------------

The table below is generated from the final database of each new layout by
``make schedule-table RUN=NAME``, which runs the check above (extracted, ss with 5% OCV, late
rising edge) and replaces everything between the two marker comments. A group's target is the mean
of the unscheduled ``clk_core`` registers plus its offset, and its offset from target is that of the
sink furthest from it (positive is late).

.. routed arrivals: begin

.. generated by make schedule-table (scripts/check_schedule.tcl) from run c76

.. list-table:: Routed clock arrivals, run c76
   :header-rows: 1

   * - Clock
     - Group
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
     - Target (ns)
     - Off target (ns)
     - Result
   * - clk_core
     - unscheduled
     - 7,051
     - 3.156
     - 3.309
     - 3.497
     - 0.341
     - \-
     - \-
     - pass
   * - clk_dfe
     - unscheduled
     - 210
     - 1.277
     - 1.347
     - 1.395
     - 0.117
     - \-
     - \-
     - pass
   * - clk_ring
     - unscheduled
     - 300
     - 1.362
     - 1.477
     - 1.515
     - 0.154
     - \-
     - \-
     - pass
   * - clk_core
     - ram_clock
     - 368
     - 2.402
     - 2.514
     - 2.612
     - 0.210
     - 2.509
     - -0.108
     - pass
   * - clk_core
     - acc_loop
     - 234
     - 2.809
     - 2.854
     - 2.916
     - 0.107
     - 2.809
     - +0.107
     - pass
   * - clk_core
     - peak_loop
     - 33
     - 3.292
     - 3.294
     - 3.297
     - 0.004
     - 3.309
     - -0.017
     - pass

Capture registers lie up to 0.071 ns from their macro's clock pin, against a limit of 0.15 ns.

.. routed arrivals: end
