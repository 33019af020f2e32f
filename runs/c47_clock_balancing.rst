Runs c47 to c52: clock balancing
================================

The trees of c46 took every register clock pin under 150 ps at tt, but two figures got worse, and
both came from the delay-cell balancing in ``flow/clock_domains.tcl``, not from the trees. We
changed the balancing and ran ``flow/cts.tcl`` again on r13's placement with four threads, against
c46 on the same placement. The last version (c52) also went through ``flow/groute.tcl``. The change is on
branch ``cts-probe`` (a158d98), with c46's, and is not in main.

Cause
-----

The latest ``clk_core`` flop of c46 was 3.620 ns at ss, on the gate copy ``gate_5_8``. Its
``clkbuf_1`` delay cell put the domain at 3.443 ns after the first balancing, and the legalization
before the second moved the cell and took the domain to 3.599 ns. A ``clkbuf_1`` into a
``clkbuf_16`` root is very sensitive to the wire between them. From the ss Liberty tables it gives
0.26 ns with the cell beside the root and 0.43 ns with 8 fF of wire (about 40 um) in between,
where a ``clkbuf_2`` gives 0.21 and 0.29 ns. The second balancing then checked only the domains
that it had just given a cell, so nothing took ``gate_5_8`` back. ``gate_5_0`` of c44 ended over the
ceiling in the same way.

At global route the same check left ``gate_6_5`` at 3.783 ns, 0.14 ns past its goal, behind one
``clkbuf_1`` that was chosen on the table's 0.13 ns for a need of 0.125 ns and gave 0.267 ns.

The flow aimed the groups at the latest leaf tap's mean, and the schedule check measures them from
the mean of all unscheduled flops, which the balancing leaves about 0.06 ns lower. The written
schedule states the second, so the flow was off by that much on every group.

Change
------

All in ``flow/clock_domains.tcl``, and the reports of ``flow/cts.tcl`` and ``flow/groute.tcl``
show the new group goals:

- Each round now starts by checking every domain that has a delay cell ahead of its root, not only
  the ones given a cell in the last round. A domain more than the tolerance past its goal, or with
  a sink over the ceiling, has its last cell swapped for the shorter cell, or none, that brings it
  nearest its goal. The mean without the cell is the present mean less the larger of what the cell
  was seen to give and its own delay between the two pins.
- The shortest delay cell is a ``clkbuf_2`` at 0.21 ns in place of the ``clkbuf_1`` at 0.13 ns.
- What a cell gave in a domain is kept for that domain and used before the table's figure for
  the kind of root, and what a trim took out is measured and kept as well.
- The groups are aimed from the mean of the unscheduled sinks plus their offset, recomputed each
  round, as the check measures them. The report's target column now shows that goal.
- Each round writes a line to the stage report, and each trim a line of its own.

c48 to c51 also let the unscheduled domains take the nearest cell, as the groups do, in place of
the longest cell that ends at most half the tolerance past the goal. That raised the flop mean by
0.027 ns, but several taps and gate copies were then given a cell and trimmed again at the ceiling
(``tap_7_channel3`` twice), and the latest flop rose from 3.461 to 3.478 ns and the spread from
0.243 to 0.290 ns. c52 keeps the old rule for unscheduled domains. c47 had the first version of
the trim, which took the mean from before the cell, and gave the same figures to within 0.03 ns.

The stage report of c52 shows the second balancing correcting what the legalization carried past
its goal::

   trim clock_tap_4_channel1                      3.501 ns against  3.405: _clkbuf_2 out, none in
   trim clock_gate_u_fft_control_engine_gate_gate_5_5  3.497 ns against  3.405: _clkbuf_2 out, none in
   trim clock_tap_2_south                         3.451 ns against  3.405: _clkdlybuf4s50_1 out, _clkdlybuf4s25_1 in
   trim clock_ram_clock_u_ring_bank0_port0        2.656 ns against  2.544: _clkbuf_2 out, none in
   trim clock_ram_clock_u_ring_bank0_port1        2.655 ns against  2.544: _clkbuf_2 out, none in
   trim clock_ram_clock_u_ring_bank2_port0        2.692 ns against  2.544: _clkbuf_2 out, none in
   clock_delay round 0: 6 cells trimmed, 5 put in
   clock_delay round 1: 0 cells trimmed, 0 put in

Results at the clock stage
--------------------------

Read on each stage's database with placement parasitics. Schedule figures are from
``scripts/check_schedule.tcl`` (ss, 5% OCV), clock-pin slew at tt as in ``runs/c44_clock_pin_slew.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - c46 (before)
     - c51 (nearest cell for all)
     - c52 (committed)
   * - ``clk_core`` flops at ss
     - 3.210 to 3.620 ns (mean 3.342)
     - 3.189 to 3.478 ns (mean 3.368)
     - 3.218 to 3.461 ns (mean 3.341)
   * - flop spread
     - 0.410 ns
     - 0.290 ns
     - 0.243 ns
   * - schedule check failures (sinks over 3.5 ns)
     - 114 (FAIL)
     - 0
     - 0
   * - ``ram_clock`` worst from target
     - 0.142 ns
     - 0.107 ns
     - 0.126 ns
   * - ``acc_loop`` worst from target
     - 0.083 ns
     - 0.046 ns
     - 0.061 ns
   * - ``peak_loop`` worst from target
     - 0.013 ns
     - 0.023 ns
     - 0.013 ns
   * - capture registers from their macro pin
     - 0.039 ns
     - 0.039 ns
     - 0.039 ns
   * - unscheduled domains more than 0.06 ns short / past the goal
     - 40 / 4
     - 26 / 4
     - 37 / 0
   * - setup at ss / hold at ff after repair
     - -0.054 / +0.051 ns
     - -0.010 / +0.051 ns
     - -0.009 / +0.051 ns
   * - register clock pins over 150 ps at tt, worst
     - 0, 0.140 ns
     - not read
     - 0, 0.140 ns

The 37 short domains of c52 are short by 0.06 to 0.17 ns. The shortest cell gives 0.2 ns or more
at ss, so the rule that a cell may end at most 0.03 ns past the goal leaves them alone. Among them
the seven taps of the north end line in tap 7 sit at 3.24 ns against a base of 3.405 ns, where c46
had given each a cell.

Global route
------------

c52's clock stage went on through ``flow/groute.tcl`` (four threads, 80 minutes against c46's
68). The stage report gives, on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - c46
     - c52
   * - setup at ss after the first repair, worst / total
     - -0.336 / -0.661 ns
     - -0.302 / -0.424 ns
   * - setup at ss after the second repair, worst / total
     - -0.222 / -0.430 ns
     - -0.055 / -0.055 ns
   * - hold at ff after the second repair
     - +0.075 ns
     - +0.100 ns
   * - overflow: first route, after balancing, after the first and second repair
     - 11, 13, 18, 9
     - 9, 8, 23, 14
   * - slew misses after the first and the second repair
     - 76, 74
     - 108, 71

Read as in ``runs/c44_clock_pin_slew.rst``, in a session of our own that routes the stage's final
database globally again:

.. list-table::
   :header-rows: 1

   * - figure at global route, after the second repair
     - c46
     - c52
   * - ``clk_core`` flops at ss
     - 3.402 to 3.774 ns (mean 3.574)
     - 3.317 to 3.711 ns (mean 3.445)
   * - ``ram_clock`` / ``acc_loop`` / ``peak_loop`` worst from target
     - 0.217 (fail) / 0.066 / 0.106 ns
     - 0.160 (fail) / 0.053 / 0.012 ns
   * - schedule check failures
     - 5,401
     - 1,055
   * - register clock pins over 150 ps at tt, worst
     - 31, 0.151 ns
     - 31, 0.151 ns

The ``ram_clock`` miss of c52 is the clock pin of working bank 3, port 1, at 2.485 ns against a
target of 2.645 ns. Its capture registers follow it to within 0.069 ns.

The clock figures below come from the stage report's tables after the balance (global-route
parasitics, ss, late rising edge). The group error is taken here against the mean of the
unscheduled sinks in the same table, as the schedule check takes it.

.. list-table::
   :header-rows: 1

   * - clock at global route, after the balance
     - c46
     - c52
   * - ``clk_core`` flops
     - 3.428 to 3.790 ns (mean 3.607)
     - 3.314 to 3.698 ns (mean 3.452)
   * - unscheduled domains with a sink over 3.5 ns (before the balance)
     - 76 (39)
     - 20 (19)
   * - ``ram_clock`` / ``acc_loop`` / ``peak_loop`` worst from target
     - 0.181 / 0.063 / 0.055 ns
     - 0.141 / 0.051 / 0.013 ns
   * - ``gate_6_5`` before and after the balance
     - 3.516 to 3.783 ns (``clkbuf_1``)
     - 3.505 to 3.460 ns (no cell)
   * - tap 7 in the channel after the balance
     - 3.523 to 3.577 ns
     - 3.409 to 3.442 ns
   * - cells put in, trimmed
     - not counted
     - 13, 1

The goal for the unscheduled domains is the latest tap's mean, 3.562 ns in c52 and 3.641 ns in
c46. Its table let a ``clkbuf_1`` go on any domain more than 0.105 ns short, the flop mean rose by
0.125 ns, and 37 more domains had a sink over the 3.5 ns insertion limit. With the ``clkbuf_2`` at
0.21 ns only domains more than 0.185 ns short take a cell in c52, and the mean stays where the
route put it. The only trim was ``ram_clock`` of ring bank 2, port 1::

   trim clock_ram_clock_u_ring_bank2_port1        2.925 ns against  2.649: _clkbuf_2 out, none in
   clock_trim round 0: 1 cells trimmed, 5 put in

The worst path of c46 (``u_tw0.phasor[17]`` to ``u_search.sum_plus[15]``) had its launch clock on
``gate_6_5`` 0.31 ns after its capture clock on tap 7. In c52 the two domains are within 0.05 ns
of each other after the balance, and on the route after the second repair that path has +0.049 ns
(to ``sum_plus[16]``). The worst path of c52 ends on the same register from inside the search::

   worst setup ss -0.055
     -0.055  u_search.bin_before[16]$_DFFE_PP_/Q -> u_search.sum_plus[15]$_DFF_P_/D
      0.047  u_corr.smaller[3]$_DFF_P_/Q -> u_corr.estimate[32]$_DFF_P_/D
      0.049  u_tw0.phasor[17]$_DFF_P_/Q -> u_search.sum_plus[16]$_DFF_P_/D

Not checked
-----------

- Nothing was routed in detail or signed off, so routed and extracted clock arrivals are not known.
- ``ram_clock`` still fails at global route (0.160 ns on working bank 3, port 1), and the overflow
  after the second repair is 14 against c46's 9. Neither was traced.
- Hold at ff was read only as each stage's worst figure, not per path on the short paths out of
  the groups.
- The global-route stage balances without a ceiling, and the latest tap itself is past 3.5 ns
  there, so 20 unscheduled domains have a sink over the insertion limit (c46: 76). That was not
  addressed.
- The figures are from one placement (r13's). The trims depend on the ceiling and on how far the
  legalization moves the cells, which another placement will change.

Run c53: the branch's clock stage in main's flow, from r13's placement
----------------------------------------------------------------------

Branch cts-probe (a158d98) was merged with main at 85e0c08 into a clone (branch c53), and r13's
stages up to the placement were copied into its build folder, so that ``make droute THREADS=6``
started at the clock stage (14:33). Six threads ran beside r13's route and ECO stages. Global route
(3,493 s)::

   global route: overflow 9 at the first route (r13: 0), 23 after balancing and repair,
                 14 after the second repair (r13: 34)
   ss setup -1.753 ns before repair, -0.302 after balancing and repair, -0.055 after the
   second repair (r13: -0.059); ff hold +0.100 ns (r13: +0.090)
   slew misses on the route: 108 after repair, 71 after the second repair (r13: 146, 118)
   antenna stage: overflow 12, 904 nets before repair, 1 after, 6,539 diodes (249 s)

These equal c52's figures at global route, so the probe repeats in the flow. The clock arrivals
after balancing put ram_clock's sinks at 2.511 to 2.726 ns against a target of 2.652 ns and the
unscheduled taps at 3.314 to 3.698 ns against 3.562 (three taps past 3.6 ns).

c53's detailed route (droute stage, six threads) converged in 6,915 s::

   violations by round: 67496 38504 36596 11766 4791 2746 2127 1894 1633 1273 720 442 232 204 203 166 118 121 95 56 48 39 31 15 15 15 13 10 10 2 2 2 0 
   detailed route: 0 violations

Its route stage (the antenna rounds, with the routing gate of fed765b; six threads beside probe p1)
ran from 17:46 to 18:36::

   antenna violations after the detailed route: 204 nets (r13: 227)
   antenna round 1: 16 non-default rules taken off and put back, 6 diodes on clock nets removed,
                    5 clock wires written back
   antenna round 1: 11 routing violations, 21 nets with antenna violations
   no antenna repair on the detailed route: 21 nets, 11 routing violations
   final: 0 routing violations, 204 nets with antenna violations (the layout of
          build/bsd/droute/bsd.odb, since the last round left 11)

The round's reroute stopped at its 24-round bound with 11 violations (r13e's rounds reached 0), so
the stage passed the detailed route's layout on. Sign-off's checks on that layout, before any ECO
(``signoff run signoff/bsd.toml --only slack,clocks,electrical -D stage=route``), against r13f's
final layout (s6, one ECO pass)::

                                   c53 route (no ECO)            r13f (s6)
   setup at ss                     -0.498 ns, 41 endpoints,      -0.117 ns, 1 endpoint
                                   TNS -6.79                     (route: -0.411, TNS -7.93)
   hold at ff                      +0.060 ns                     +0.056 ns
   clock-pin slew at tt            153.9 ps on 33 of 8,180 pins  255.2 ps on 326
   slew at ss                      593 pins, worst 1.708 ns      1,152 pins, worst 1.805 ns
   slew at tt / ff                 12 / 2 pins                   82 / 3 pins

``scripts/check_schedule.tcl`` on the same layout (its own extraction)::

   clock      group       sinks     min    mean     max  target  spread  result
   clk_core   -            7051   2.904   3.147   3.453       -   0.549  pass
   clk_core   ram_clock     368   2.246   2.434   2.669   2.347   0.322  FAIL
   clk_core   acc_loop      234   2.748   2.790   2.840   2.647   0.193  FAIL
   clk_core   peak_loop      33   3.019   3.021   3.023   3.147   0.128  pass
   schedule: FAIL (204)             (r13f: FAIL (596), clk_core 3.053 to 3.658, spread 0.605)

For the first time every ``clk_core`` sink is under the 3.5 ns insertion limit after routing and
extraction, and the spread among the unscheduled sinks is within 0.6 ns; ram_clock (0.322 ns off,
worst u_ring.bank0's port 1 clock pin) and acc_loop (0.193) stay off their targets. Every capture
register lies within 0.069 ns of its macro pin. The clock change was merged into main (656e16a),
whose flow then equals c53's, so c53's stages stand for main up to the route stage. Not done on
c53: the ECO, the final stages, sign-off and the own checks other than the schedule check.

c53's ECO (``make signoff RECORD=1 THREADS=6`` in c53's clone at 07b69e0, from 18:43; the stages
before it kept, their inputs equal in content). Each figure before a pass is sign-off's extraction
of the last pass, read by the ECO::

   SLACK BEFORE (routed parasitics)   ss setup -0.498 ns, TNS -6.791; ff hold +0.060; tt hold +0.137
   pass 1: 16 cells resized, 39 nets rerouted, 0 router violations, routing check: every item passes
   SLACK BEFORE PASS 2                ss setup -0.082 ns, TNS -0.232
   pass 2: 1 cell resized, 2 nets rerouted, 0 router violations, routing check: every item passes
   SLACK BEFORE PASS 3                ss setup -0.049 ns, TNS -0.069
   pass 3: 2 cells resized, 4 nets rerouted, 0 router violations, routing check: every item passes

Sign-off's checks on pass 3's database (``eco/bsd_timing.odb``, read as its own stage;
``--only slack,clocks,electrical,routing``)::

   setup at ss     -0.105 ns on 9 endpoints, TNS -0.414, u_peak.best_second[1] to
                   u_detect.product_operand[6]
   hold at ff      +0.060 ns
   routing         PASS (6 of 6)
   clock-pin slew  153.9 ps at tt on 33 of 8,180 pins
   slew at ss      568 pins, worst wire4148/A 1.708 ns; 12 at tt, 2 at ff

So the third pass made setup worse (-0.049 to -0.105 ns) and was kept all the same: the ECO keeps a
pass when its routing is clean and legal, and does not compare sign-off's slack before and after.
That is listed (bsd-eco). The ECO's antenna round then found 401 antenna violations on the 204 nets
at its ratio margin of 30 and placed 731 diodes (r13e's route-stage round, at a margin of 10: 459);
its reroute went from 29,172 violations to 6,043 in five rounds (26 minutes on six threads) and was
stopped by hand at 19:42 so that the session could land, with no sign-off of c53. The databases of
c53's stages up to the route, and the ECO's pass-3 layout (``eco/bsd_timing.odb``), stay in its
build folder; the ECO stage itself has no output.
