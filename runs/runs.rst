Runs
====

One line a run. Slack is at ss_100C_1v60 with 5% derates, the locked uncertainty and wires estimated
from placement, unless the stage is later; hold is with ideal clocks before the tree. Area is standard-cell area after
placement, without the macros. The c runs are clock trees on the placement of the p run they follow;
c1's tree put every sink at 3.5 to 4.75 ns and used 51 hold buffers (0.08% of cell area at ff).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells (synthesis)
     - WNS func / shift (ns)
     - TNS func (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - p1
     - 612d473
     - global placement
     - 110,419
     - +0.612 / +7.713
     - 0
     - +0.243
     - not routed
     - not routed
     - 746,084
   * - c1
     - 612d473
     - clock tree
     - 110,419
     - +0.517 / not run
     - 0
     - +0.185 (ss), +0.049 (ff)
     - not routed
     - not routed
     - not measured
   * - p2
     - 612d473
     - global placement
     - 56,347
     - -4.566 / +9.086
     - -2,025
     - +0.215
     - not routed
     - not routed
     - 544,900
   * - p3
     - 612d473
     - global placement
     - 55,042
     - -0.729 / +9.057
     - -49.3
     - +0.209
     - not routed
     - not routed
     - 542,127
   * - p4
     - 43b5fb9
     - global placement
     - 56,066
     - -0.856 / +8.942
     - -43.8
     - +0.234
     - not routed
     - not routed
     - 552,382
   * - c3
     - 43b5fb9
     - clock tree
     - 56,066
     - -1.336 / not run
     - -14.9
     - +0.182 (ss), +0.050 (ff)
     - not routed
     - not routed
     - not measured
   * - p5
     - ad94291
     - global placement
     - 56,330
     - -0.515 / +9.406
     - -22.3
     - +0.223
     - not routed
     - not routed
     - 554,544
   * - c4
     - 84b6578
     - clock tree
     - 56,330
     - -0.647 / not run
     - -1.8
     - +0.181 (ss), +0.050 (ff)
     - not routed
     - not routed
     - not measured
   * - c5 to c8
     - 84b6578
     - clock tree trials (``runs/c4_clock_trunk.rst``)
     - 56,330
     - -0.655 to -0.603 / not run
     - -1.8 to -1.7
     - +0.181 to +0.189 (ss), +0.049 to +0.051 (ff)
     - not routed
     - not routed
     - not measured
   * - r1
     - 84b6578
     - global route, stopped (``runs/r1_global_route.rst``)
     - 56,330
     - not measured
     - not measured
     - not measured
     - 7,494 (probe, three rounds)
     - not routed
     - not measured
   * - p6
     - 348c93d
     - global placement
     - 56,765
     - -0.260 / +11.027
     - -5.0
     - +0.095
     - 3,680 (probe, three rounds)
     - not routed
     - 594,302
   * - c9
     - 348c93d
     - clock tree
     - 56,765
     - -0.026 / not run
     - -0.03
     - +0.317 (ss), +0.053 (ff)
     - not routed
     - not routed
     - not measured
   * - r2
     - 348c93d
     - routed, GDS (``runs/r2_first_layout.rst``)
     - 56,765
     - -0.145 / not measured (flow extraction); -0.169 at sign-off
     - -0.17
     - +0.239 (ss), -0.045 (ff)
     - 91 at global route
     - 7,282 after four rounds
     - not measured
   * - s1
     - 348c93d
     - sign-off of r2 (``runs/s1_signoff.rst``)
     - 56,765
     - -0.169 (ss, extracted)
     - see record
     - -0.043 (ff), -0.005 (tt)
     - see r2
     - 7,282 router violations
     - not measured
   * - c10 to c22
     - 348c93d
     - clock trees on r2's placement (``runs/c10_clock_repeated_trunk.rst``)
     - 56,765
     - -0.002 / not measured (c19, after repair)
     - see record
     - +0.051 (ff)
     - not routed
     - not routed
     - not measured
   * - w1
     - 348c93d
     - power of r2 on the workload (``runs/w1_power_breakdown.rst``)
     - 56,765
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - r3
     - 2502560
     - global route (``runs/r3_r4_layout.rst``)
     - 56,910
     - -0.107 / +10.064 (placed); -2.518 at global route before repair
     - -0.669 (placed)
     - +0.032 (placed, ss); -0.146 (ff, global route before repair)
     - 767, then 728, stopped
     - not routed
     - 616,903
   * - r4
     - 2502560
     - global route, from r3's clock tree (``runs/r3_r4_layout.rst``)
     - 56,910
     - -0.164 at global route after repair
     - -1.39 (ss, global route)
     - +0.100 (ff, global route)
     - 148 at the first route, 166 after repair
     - not routed
     - 616,903 before the tree
   * - n1 to n3
     - 2502560
     - synthesis and floorplan, ``rtl`` check on the floorplan (``runs/n1_register_names.rst``)
     - 56,486 (n1), 57,292 (n2), 56,773 (n3)
     - not applicable
     - not applicable
     - not applicable
     - not routed
     - not routed
     - not measured
   * - c23 to c36
     - 2502560
     - clock tree on r3's placement, third design (``runs/c23_clock_third_design.rst``)
     - 56,910
     - -0.012 (c36, ss, after the tree)
     - -0.013 (c36)
     - +0.052 (c36, ff)
     - not routed
     - not routed
     - 616,903 before the tree
   * - r5
     - 2502560
     - antenna stage, from a clean build of a33a0ce to 888b1b0 (``runs/r5_layout.rst``)
     - 56,773
     - -0.226 after the tree; -0.635 at global route after repair
     - -3.901 (ss, global route after repair)
     - -0.026 (ff, global route after repair)
     - 116 at the first route, 91 after repair, 132 after the antenna stage
     - not routed
     - 618,272 before the tree
   * - g1
     - 2502560
     - global route of r5's clock-tree database and of the third design on r5's placement, clock network only (``runs/g1_clock_global_route.rst``)
     - 56,773
     - not applicable
     - not applicable
     - not applicable
     - 116 (flow's tree), 112 (third design)
     - not routed
     - 618,272 before the tree
   * - r6
     - 2502560
     - sign-off, from a clean build of d1427ff to e277967 with the ECO of e1b4cb2 (``runs/r6_layout.rst``)
     - 56,773
     - -0.183 after the tree; -0.361 at global route after repair; -0.314 routed before the ECO
     - -1.285 (ss, routed before the ECO)
     - +0.058 (ff, routed before the ECO)
     - 68 at the first route, 119 after repair, 139 after the antenna stage
     - 0 router violations (20 rounds)
     - 618,272 before the tree
   * - r7
     - 2502560
     - antenna stage, branch r7 (ebbbdab) (``runs/r7_macro_offset.rst``)
     - 56,773
     - -0.145 after the tree; -0.487 at global route after repair
     - -1.744 (ss, global route after repair)
     - +0.100 (ff, global route after repair)
     - 28 at the first route, 32 after repair, 34 after the antenna stage
     - not judged
     - 618,563 before the tree
   * - r8
     - 2502560
     - sign-off s3, from a clean build of b6b5874 brought to 5ea38dc and the ECO of 546e299; route and ECO results passed on by hand (``runs/r8_r9_layout.rst``)
     - 56,773
     - -0.145 after the tree; -0.487 at global route after repair; -0.654 routed (s3)
     - -30.63 (ss, routed, s3)
     - +0.050 (ff, routed, s3)
     - 28 at the first route, 32 after repair, 34 after the antenna stage
     - 0 router violations (23 rounds), 0 DRC (s3)
     - 618,563 before the tree
   * - r9
     - branch r9 (342b041)
     - global route, stopped (repair margins at placement)
     - 56,975
     - -0.041 after the tree
     - not judged
     - +0.050 (ff, after the tree)
     - 648 at the first route
     - not routed
     - 671,772 before the tree
   * - r9b
     - branch r9 (39f0c45)
     - detailed route (0 violations after 28 rounds, 208 antenna nets), stopped there
     - 56,975
     - -0.027 after the tree; -0.192 at global route after repair
     - -0.587 (ss, global route after repair)
     - +0.036 (ff, global route after repair)
     - 35 at the first route, 49 after repair, 50 after the antenna stage
     - 0 router violations (28 rounds)
     - 623,091 before the tree
   * - r11
     - branch r11 (7c3e6cf)
     - global route, stopped (repeated wires cut at 500 um; ``runs/r10_r12_layout.rst``)
     - 56,975
     - -0.092 after the tree; -2.779 at the first global route
     - -374.4 (ss, first global route)
     - -0.122 (ff, first global route)
     - 2,475 at the first route, 2,606 during the balance
     - not routed
     - 636,507 before the tree
   * - r10
     - 7675be3 (main at e1b6140)
     - sign-off s4, from an empty build folder, unattended (``runs/r10_r12_layout.rst``)
     - 56,975
     - -0.027 after the tree; -0.192 at global route after repair; -0.488 routed (s4)
     - -2.916 (ss, routed, s4)
     - +0.061 (ff, routed, s4)
     - 35 at the first route, 49 after repair, 50 after the antenna stage
     - 0 router violations (28 rounds), 0 DRC (s4)
     - 623,091 before the tree
   * - r12
     - 7675be3 (branch r12 at 9b22196)
     - sign-off s5 (stages to the tree from r10; a second repair at global route; ``runs/r10_r12_layout.rst``)
     - 56,975
     - -0.087 at global route after the second repair; -0.430 routed (s5)
     - -11.84 (ss, routed, s5)
     - +0.077 (ff, routed, s5)
     - 35 at the first route, 49 after repair, 38 after the second, 40 after the antenna stage
     - 0 router violations
     - 623,091 before the tree
   * - c44 to c46
     - 95620ca (r13's placement, main at a1f3107)
     - clock tree on r13's placement, clock-pin slew at tt; c46 also through the global-route stage (``runs/c44_clock_pin_slew.rst``, branch cts-probe)
     - 56,958
     - -0.062 (c44), -0.054 (c46) after the tree; -0.222 (c46) at global route after the second repair
     - -0.062 (c44), -0.054 (c46) after the tree; -0.430 (c46, global route)
     - +0.051 (ff, after the tree); +0.075 (c46, ff, global route)
     - 11 at the first route, 13 after balancing, 9 after the second repair (c46)
     - not routed
     - 623,786 before the tree
   * - c47 to c52
     - 95620ca (r13's placement, branch cts-probe)
     - clock tree on r13's placement with the balancing changed; c52 also through the global-route stage (``runs/c47_clock_balancing.rst``, branch cts-probe)
     - 56,958
     - -0.009 (c52) after the tree; -0.055 (c52) at global route after the second repair
     - -0.037 (c52) after the tree; -0.055 (c52, global route)
     - +0.051 (ff, after the tree); +0.100 (c52, ff, global route)
     - 9 at the first route, 8 after balancing, 14 after the second repair (c52)
     - not routed
     - 623,786 before the tree
   * - e2
     - 7675be3 (r12's routed layout; ECO of a1f3107 with sizing only)
     - ECO on r12's routed layout, read by sign-off (``runs/e1_e5_eco_on_routed_layout.rst``)
     - 56,975
     - -0.307 routed (hold misses from 11 trunk nets left partly unconnected)
     - -0.726 (ss, routed)
     - -0.040 (ff, routed)
     - as r12
     - 0 router violations; routing check not run
     - 623,091 before the tree
   * - e3
     - as e2 (ECO of b182f12)
     - ECO with clock wires held FIXED
     - 56,975
     - -0.107 routed
     - -0.357 (ss, routed)
     - +0.077 (ff, routed)
     - as r12
     - 0 router violations; routing check fails on one clock leaf net
     - 623,091 before the tree
   * - e4
     - as e2 (ECO of 2d78e01)
     - ECO with the DRT-1231 retry keeping clock nets and sign-off's routing check as its gate
     - 56,975
     - -0.107 routed
     - -0.357 (ss, routed)
     - +0.077 (ff, routed)
     - as r12
     - 0 router violations, routing check passes
     - 623,091 before the tree
   * - e5
     - as e2 (ECO with a second pass)
     - ECO, two timing passes
     - 56,975
     - -0.022 routed
     - -0.029 (ss, routed)
     - +0.077 (ff, routed)
     - as r12
     - 0 router violations, routing check passes
     - 623,091 before the tree
   * - r13
     - 95620ca (main at a1f3107, brought to c4291a4 before the route stage)
     - route stage (0 router violations, 8 antenna nets after two antenna rounds; sign-off's routing check fails on 9 open clock nets and 177 spacing misses at held clock wires; cause: the repair takes the wire off each net it gives a diode, probe t1); ECO stopped by the end of the session (``runs/r13_layout.rst``)
     - 56,958
     - -1.894 at the first global route; -0.059 after the second repair
     - -0.059 (ss, global route after the second repair)
     - +0.090 (ff, global route after the second repair)
     - 0 at the first route, 27 after repair, 34 after the second repair, 29 after the antenna stage
     - 0 router violations (30 rounds)
     - 623,786 before the tree
   * - t1
     - as r13 (probe of 0d63861's antenna repair on r13's detailed route)
     - one antenna repair, no reroute: 3 clock wires written back after 4 clock diodes were removed, 868 clock nets with wires before and after (``runs/r13_layout.rst``)
     - as r13
     - not timed
     - not timed
     - not timed
     - as r13
     - not routed again
     - as r13
   * - r13e
     - as r13 (clone brought to 0d63861 before the route stage)
     - route stage: two antenna rounds took 227 nets to 8 with no open clock net, but 2 met3 spacing misses at a trunk patch, so the gate passed the detailed route's layout on; the ECO's clean first pass was refused for the open-items row; sign-off stopped by hand (``runs/r13_layout.rst``)
     - as r13
     - -0.411 routed (sign-off's extraction of the detailed route)
     - -7.928 (ss, routed)
     - +0.034 (ff, routed)
     - as r13
     - 0 router violations; routing check: 2 spacing misses after the rounds
     - as r13
   * - r13f
     - as r13 (clone brought to ac452ea before the ECO)
     - sign-off s6 with the own checks: SIGNOFF OPEN, 25 passed; scan shift, four-state, hold area, floorplan and views pass, schedule fails (``runs/r13_layout.rst``)
     - 56,950 (sign-off's count)
     - -0.117 routed after one ECO pass (s6); shift +8.552
     - -0.117 (ss, routed, s6)
     - +0.056 (ff, routed, s6)
     - as r13
     - 0 router violations, routing, DRC and LVS pass (s6)
     - 709,564 routed (s6)
   * - c53
     - as r13 (branch c53: cts-probe's clock stage merged with main; its flow equals main's at 656e16a)
     - route stage (its antenna round left 11 router violations, so the detailed route's layout with 204 antenna nets went on); sign-off's slack, clocks and electrical checks and the schedule check on it: clk_core 2.904 to 3.453 ns (insertion limit met), 33 clock pins over 150 ps, 593 slew pins at ss (``runs/c47_clock_balancing.rst``)
     - as r13
     - -0.055 at global route after the second repair; -0.498 routed, no ECO
     - -6.79 (ss, routed, no ECO)
     - +0.060 (ff, routed, no ECO)
     - 9 at the first route, 23 after repair, 14 after the second repair, 12 after the antenna stage
     - 0 router violations after 33 rounds (6,915 s, six threads)
     - as r13
   * - p1
     - as r13 (branch p1: main at 26e214a with the clock wires left ROUTED through the reroute)
     - route stage on r13's detailed route: the antenna round's reroute ended at 2,060 violations, so the detailed route's layout went on (``runs/r13_layout.rst``)
     - as r13
     - not timed
     - not timed
     - not timed
     - as r13
     - 2,060 router violations after the round
     - as r13
   * - c54
     - as r13 (branch c53 at bd1195a, on c53's detailed route)
     - route stage: the antenna round's reroute ended at c53's 11 violations; routing the eight nets that they name again brought the same 11 back; stopped by hand (``runs/c56_route_eco.rst``)
     - as r13
     - not timed
     - not timed
     - not timed
     - as c53
     - 11 router violations after the round and after the retry
     - as r13
   * - c55
     - as r13 (branch c53 at 1bec69d)
     - route stage: as c54, the retry also removing the round's 2 diodes on the named nets; 197 violations in the retry's fifth round when stopped by hand (``runs/c56_route_eco.rst``)
     - as r13
     - not timed
     - not timed
     - not timed
     - as c53
     - 197 router violations when stopped
     - as r13
   * - c56
     - as r13 (branch c53 at a8c732a for the route stage, 0fdef83 from the ECO)
     - make signoff RECORD=1 from c53's detailed route: the route stage's retry stopped with DRT-0206, so the detailed route's layout went on; ECO passes 1 and 2 kept, 3 refused by slack; the ECO's antenna round took 204 nets to 21 with the routing check passing; sign-off s7, then s8 with the final stage of 2d04606: SIGNOFF FAIL, 25 passed, rebuilt failed on r13f's views (now renewed), antenna, slack, clocks and electrical open; own checks pass but the schedule check (``runs/c56_route_eco.rst``)
     - as r13
     - -0.498 routed, -0.047 and -0.027 after ECO passes 1 and 2 (sign-off's slack check)
     - -0.027 after the ECO's second pass
     - +0.060 (ff)
     - as c53
     - 0 router violations after the ECO's antenna round, routing check passing
     - as r13
   * - c57
     - as r13 (branch c53 at 0fdef83, a copy of c53's build)
     - route stage: the retry (nets put back held FIXED) stopped with DRT-0206 on net2466 in its ninth round, as c56 (``runs/c56_route_eco.rst``)
     - as r13
     - not timed
     - not timed
     - not timed
     - as c53
     - stopped by the router's connectivity check
     - as r13
   * - p2
     - as r13 (branch c53 at 29298a1 and 94c5be5, by hand on c53's ECO pass-3 layout)
     - ECO passes a session each, kept by sign-off's slack: pin swaps first went unrerouted (fixed); pass 1 -0.105 to -0.086 ns kept, pass 2 -0.105 refused (``runs/c56_route_eco.rst``)
     - as r13
     - -0.086 after its first pass
     - -0.260
     - +0.060 (ff)
     - as c53
     - 0 router violations in each pass, routing check passing
     - as r13
   * - p3
     - as r13 (branch c53 at 94c5be5 with the probe's changes, on p2's pass-1 layout)
     - one ECO pass with a setup margin of 0.3 ns (-0.086 to -0.081, 227 nets rerouted), and one with repair_design (stopped with RSZ-3006 after 3 resizes; slew at ss 551 pins) (``runs/c56_route_eco.rst``)
     - as r13
     - -0.081
     - -0.163
     - +0.060 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - c58
     - as r13 (branch c57 at 2940ac7, in c57's build)
     - route stage: the retry with the nets put back together with their guides stopped with DRT-0206 on net2466 in its fourth round, as c56 and c57; the change stays off main (``runs/c56_route_eco.rst``)
     - as r13
     - not timed
     - not timed
     - not timed
     - as c53
     - stopped by the router's connectivity check
     - as r13
   * - p4
     - as r13 (5e149f4, the slew stage's edit alone on c56's ECO layout)
     - slew stage: 90 long buffered nets split by repeaters, some 45 of them in one stretch of the east channel; the edit's reroute went from 7,969 to 2,234 violations in twelve rounds, stopped by hand (``runs/c63_slew_stage.rst``)
     - as r13
     - not timed
     - not timed
     - not timed
     - as c53
     - 2,234 router violations when stopped
     - as r13
   * - c60
     - as r13 (5e149f4 from c56's ECO database, six threads)
     - make signoff: the slew stage's reroute as p4's, 3,035 violations after nine rounds, stopped by hand (``runs/c63_slew_stage.rst``)
     - as r13
     - not timed
     - not timed
     - not timed
     - as c53
     - 3,035 router violations when stopped
     - as r13
   * - c61
     - as r13 (b72a07e from c56's ECO database)
     - make signoff: long nets no longer split; the edit routed to 0 violations, sign-off's routing check found its 15 new nets open (no global-route guides), edit not kept; the antenna round crashed in repair_antennas and the stage failed (``runs/c63_slew_stage.rst``)
     - as r13
     - not timed
     - not timed
     - not timed
     - as c53
     - 15 open nets in the edit
     - as r13
   * - p5
     - as r13 (c56's final layout, timer only)
     - the schedule check on sign-off's extraction: clk_core sinks to 3.575 ns (3.457 on the platform's rules), ram_clock 0.213 ns off (0.310), acc_loop 0.129 (0.195); four delay cells swapped by hand: ram_clock 0.141 (``runs/c63_slew_stage.rst``)
     - as r13
     - as c56
     - as c56
     - as c56
     - as c53
     - as c56
     - as r13
   * - p6
     - as r13 (a235649's slew stage, built by a make check-schedule in the working clone)
     - as c61 with two delay cells shortened: 15 new nets open, antenna round crashed (``runs/c63_slew_stage.rst``)
     - as r13
     - not timed
     - not timed
     - not timed
     - as c53
     - 15 open nets in the edit
     - as r13
   * - p7
     - as r13 (repair_antennas alone on c56's ECO layout, four threads)
     - crashed (SIGSEGV in setDiodeLoc) as loaded, with non-default rules off and with every cell locked (``runs/c63_slew_stage.rst``)
     - as r13
     - as c56
     - as c56
     - as c56
     - as c53
     - as c56
     - as r13
   * - c62
     - as r13 (74aeb5d from c56's ECO database)
     - make signoff, stopped after the slew stage: the edit routed clean with the routing check passing, sign-off on it: setup -0.032 ns, slew pins at ss 637 to 536, at tt 12 to 14, clock pins 33 to 15; not kept (tt rose: a nand2_4 sized up loaded its driver; two acc_loop leaves sized up slowed their siblings) (``runs/c63_slew_stage.rst``)
     - as r13
     - -0.032 on the refused edit
     - -0.032
     - +0.061 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - c63
     - as r13 (5c974f1 from c56's ECO database)
     - make signoff, stopped after the slew stage: feeders of two clock leaves split; the edit routed clean, sign-off on it: setup -0.798 ns, hold -0.396 ns in u_fly1 behind a leaf split routed to 389 fF; not kept (``runs/c63_slew_stage.rst``)
     - as r13
     - -0.798 on the refused edit
     - -1.946
     - -0.396 (ss), -0.185 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - c64
     - as r13 (fe5a31d from c56's ECO database)
     - make signoff RECORD=1: the slew stage's edit (9 sizes, 14 buf_4, 2 delay cells shortened) kept, 637 to 552 slew pins at ss, the antenna round crashed; sign-off s9: SIGNOFF FAIL, 25 passed, rebuilt failed on c56's views (now renewed), antenna, slack, clocks and electrical open; own checks pass but the schedule check (insertion 3.576 ns in the engine gate's domain; ram_clock now on target) (``runs/c63_slew_stage.rst``)
     - as r13
     - -0.032 (sign-off s9)
     - -0.032
     - +0.061 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - p8
     - as r13 (repair_antennas -jumper_only on c64's slew layout, four threads)
     - no crash; only the global route changed, the routed nets kept their wires: 21 antenna nets before and after (``runs/c65_long_nets_up.rst``)
     - as r13
     - as c64
     - as c64
     - as c64
     - as c53
     - 0 router violations
     - as r13
   * - p9
     - as r13 (long nets' pins reconnected for an incremental global route, met1 at 0.9)
     - the incremental global route routed no net again (no existing routes loaded); the detailed route followed the old guides, met1 unchanged (``runs/c65_long_nets_up.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - p10
     - as r13 (diodes placed by the flow on c64's slew layout, signal nets)
     - 21 diodes on 17 nets, rerouted clean; antenna nets 21 to 6; routing check failed on 3 met3 spacing misses between net2601 and a held trunk wire (``runs/c65_long_nets_up.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c53
     - 0 router violations, routing check failing
     - as r13
   * - p12
     - as r13 (long nets' met1 and met2 guide runs moved up to met3 and met4 on c64's slew layout)
     - 93 nets routed again on met3 and met4; sign-off: setup -0.032 to +0.067 ns, slew pins at ss, tt, ff 552, 12, 2 to 320, 0, 0 (``runs/c65_long_nets_up.rst``)
     - as r13
     - +0.067
     - 0
     - +0.061 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - p13
     - as r13 (four clock leaves given guides on met3 and met4)
     - routed clean, routing check passing; clock pins over 33 to 34 (``runs/c65_long_nets_up.rst``)
     - as r13
     - -0.032
     - -0.032
     - +0.061 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - p14
     - as r13 (timing of the engine gate's domain on c64's final layout, cells swapped in place)
     - the clkbuf_2 ahead of the domain's root as a buf_8 takes its 59 sinks from 3.554-3.576 to 3.455-3.477 ns at ss (``runs/c65_long_nets_up.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c64
     - as c64
     - as r13
   * - p15
     - as r13 (a second diode round on p10's layout, clock nets unheld)
     - 7 diodes on 6 nets (4 clock nets), rerouted clean, antenna nets 6 to 1; routing check failed only on p10's 3 misses (``runs/c65_long_nets_up.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c53
     - 0 router violations
     - as r13
   * - p16, p17
     - as r13 (net2601 routed again alone on p10's layout, its trunk held, then not held)
     - held: the same 3 spacing misses; not held: routing check passing (``runs/c65_long_nets_up.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c53
     - 0 router violations
     - as r13
   * - p20
     - as r13 (slowest sinks of clock leaves over 145 ps at tt moved to sibling leaves on c64's slew layout)
     - 10 sinks moved among 9 leaf nets, routed clean; sign-off: clock pins over 33 to 0, setup, hold and slew counts unchanged (``runs/c65_long_nets_up.rst``)
     - as r13
     - -0.032
     - -0.032
     - +0.061 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - c65
     - as r13 (2ee3fda from c56's ECO database)
     - make signoff, stopped in the hand-off: the slew stage's edit with 122 long nets moved up to met3 and met4 and the engine gate's delay cell as a buf_12, kept by sign-off: setup +0.100 ns, slew pins at ss, tt, ff 315, 0, 0; antenna round 1 (the global router routing the nets again) 73 to 22 nets, kept, round 2 refused (9 clock leaf nets open) (``runs/c65_long_nets_up.rst``)
     - as r13
     - +0.100 (edit); -0.208 after the antenna round
     - 0 (edit); -1.664
     - +0.055 (edit); +0.036
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - c66
     - as r13 (16df9dc on c65's slew stage)
     - leaves stage: sign-off of its input (c65's slew layout) read setup -0.208 ns, slew pins 400, 55, 0: the antenna round had put the long nets back on met1 and met2; ten sinks moved, stopped while judged (``runs/c65_long_nets_up.rst``)
     - as r13
     - -0.208
     - -1.664
     - +0.036
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - c67
     - as r13 (76599ca on c65's slew edit; 16bbc9d for the pending list)
     - antenna session of 76599ca on c65's edit: round 1 left 52 of 73 nets and 4 clock nets open, refused; leaves stage kept (clock pins 33 to 0); make signoff RECORD=1, sign-off s10: SIGNOFF FAIL, 27 passed, rebuilt failed on c64's views (now renewed), antenna (73) and electrical (315 pins at ss) open; own checks pass but the schedule check (insertion 3.599 ns, ram_clock 0.158 off) (``runs/c65_long_nets_up.rst``)
     - as r13
     - +0.100 (sign-off s10)
     - 0
     - +0.055 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - p22
     - as r13 (diodes as many as the ratio asks, signal nets only, on c67's slew edit)
     - 150 diodes, rerouted clean; antenna nets 73 to 53 (c67's one diode a gate: 52): a diode joined by met2 does not serve a met1 piece over the rule (``runs/c65_long_nets_up.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c53
     - 0 router violations
     - as r13
   * - p23
     - as r13 (timing read on c67's final layout, s10's ss extraction)
     - setup slack at every gate over the antenna rule 3.8 to 10.7 ns but one (0.110 ns); far ends of the long nets over the slew limit 3.5 to 6.5 ns (``runs/c68_long_nets_insertion.rst``)
     - as r13
     - as c67
     - as c67
     - as c67
     - as c53
     - not routed again
     - as r13
   * - c68
     - as r13 (c42bbe7 on c67's build from the slew stage)
     - long-nets stage: 73 receiver buffers, 3 diodes, 18 larger drivers, 167 nets routed again to 0 violations; routing check: two signal nets at clock wires; the retry with those clock nets not held left both open, edit refused; leaves as c67; stopped in sign-off on c67's layout (``runs/c68_long_nets_insertion.rst``)
     - as r13
     - as c67
     - as c67
     - as c67
     - as c53
     - edit refused by the routing check
     - as r13
   * - p24, p25
     - as r13 (c67's final and leaves layouts)
     - p24: the latest sinks hang from clock_trunk_3_1_net, routed again by the slew stage from 661 to 1,127 um (0.120 to 0.173 pF); p25: that net routed within its pins' box, schedule misses 663 to 1, hold +0.061 ns (``runs/c68_long_nets_insertion.rst``)
     - as r13
     - +0.100 (p25)
     - 0
     - +0.061 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - p26 to p28
     - as r13 (p25's layout)
     - port root and pin cell of u_fft_memory.bank1's port 0 timed in place; p27: pin cell clkinv_8 and its net in a box, refused (2.703 ns); p27b: root clkbuf_16 in its place with four cells pushed, schedule misses 1 to 0, slew pins at ss 315 to 300 (``runs/c68_long_nets_insertion.rst``)
     - as r13
     - +0.095 (p27b)
     - 0
     - +0.060 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - c69
     - as r13 (cae99d4 on c68's build from the insertion stage)
     - insertion phase 1 kept (misses 663 to 1), phase 2 (first version) refused; make signoff RECORD=1, sign-off s11: SIGNOFF FAIL, 27 passed, rebuilt failed (views of c67), antenna (73) and electrical (315 pins at ss) open; schedule check FAIL (1: u_fft_memory.bank1's clk0 0.177 ns off), other own checks pass (``runs/c68_long_nets_insertion.rst``)
     - as r13
     - +0.100 (sign-off s11)
     - 0
     - +0.061 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - c70
     - as r13 (long-nets stage of b11cf3d on c68's slew layout)
     - the held retry cut the guides of net641 at the miss and the router stopped with DRT-0229; edit refused (``runs/c68_long_nets_insertion.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c53
     - DRT-0229
     - as r13
   * - c71
     - as r13 (2430036 in a copy of c68's build, from the insertion stage)
     - insertion phase 1 (trunk branch in its box) and phase 2 (port root grown in place, a trim swapped) kept; make signoff RECORD=1, sign-off s12: SIGNOFF FAIL, 27 passed, rebuilt failed on c67's views (now renewed), antenna (73) and electrical (300 pins at ss) open; every own check passes, the schedule check among them (sinks 3.156 to 3.491 ns) (``runs/c68_long_nets_insertion.rst``)
     - as r13
     - +0.095 (sign-off s12)
     - 0
     - +0.060 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - c72
     - as r13 (long-nets stage of c42bbe7 without net641 and net618, on c71's slew layout)
     - 163 nets routed again to 0 violations; routing check: net616 shorts clock_leaf_tap_6_south_1_net on met1 where net618 had; the retry with the leaf not held left it open; edit refused (``runs/c68_long_nets_insertion.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c53
     - edit refused by the routing check
     - as r13
   * - c73
     - as r13 (long-nets stage of ce0f033 on c71's slew layout)
     - receivers moved clear of clock wires (7 cells), 167 nets routed again to 0 violations, routing check passing; sign-off on the edit: setup -0.004 ns, slew pins 384, 101, 11 at ss, tt, ff, antenna 73 to 22; edit refused (bank 1's write-data nets routed 3,500 um for 900, a diode on a short-slack gate) (``runs/c73_long_nets_corridors.rst``)
     - as r13
     - -0.004 (long-nets edit)
     - -0.004
     - +0.056 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - c74
     - as r13 (long-nets stage of 371dac0 on c71's slew layout)
     - 82 receivers, 250 diodes off slow nets, 182 nets routed again to 0 violations; routing check: net641 and net628 0.23 um from trunk met3 wires; retry on the global router's guides the same; edit refused (``runs/c73_long_nets_corridors.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c53
     - edit refused by the routing check
     - as r13
   * - c75
     - as r13 (long-nets stage of 5c0d5ca on c71's slew layout)
     - stopped during the edit's route, since probe p33 on c74's edit with the same retry read setup -0.034 ns and slew pins at tt 54 (``runs/c73_long_nets_corridors.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c53
     - stopped
     - as r13
   * - c76
     - as r13 (8f303fe in a build holding c71's stages up to the slew stage, from the long-nets stage)
     - long-nets edit kept (82 receivers, 250 diodes off, 182 nets routed again, 100 of them in their old wires' gcells: slew pins at ss 315 to 75, antenna 73 to 9), leaves and insertion stages kept; make signoff RECORD=1, sign-off s13: SIGNOFF FAIL, 27 passed, rebuilt failed on c71's views (now renewed), antenna (9) and electrical (59 pins at ss) open; every own check passes (``runs/c73_long_nets_corridors.rst``)
     - as r13
     - +0.093 (sign-off s13)
     - 0
     - +0.060 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - p35
     - as r13 (long-nets stage of 44ae824 as round 2 on c76's long-nets layout)
     - 2 receivers, 4 diodes, 14 repeaters, 3 drivers, 62 diodes off, 36 nets routed again; slew pins at ss 75 to 36, antenna 9 to 9; kept (``runs/c77_gate_diodes.rst``)
     - as r13
     - +0.100
     - 0
     - +0.055 (ff)
     - as c53
     - 0 router violations, routing check passing
     - as r13
   * - p36
     - as r13 (gate-diode stage on c76's insertion layout)
     - 12 of 12 gate pins joined to diodes by hand after two versions failed the routing check on new cuts; antenna 9 to 0 (``runs/c77_gate_diodes.rst``)
     - as r13
     - not judged
     - not judged
     - not judged
     - as c53
     - routing check passing
     - as r13
   * - p37
     - as r13 (long-nets stage of 4e3fffa as round 2 on c76's long-nets layout)
     - 12 larger drivers (nand2_4 to nand2_8 among them), 5 repeaters; slew pins at ss 75 to 38 but 2 at tt (0.766 ns); refused (``runs/c77_gate_diodes.rst``)
     - as r13
     - +0.100
     - 0
     - not judged
     - as c53
     - routing check passing
     - as r13
   * - c77
     - as r13 (44ae824, then 9f6d397 from the gate-diode stage, in a build holding c71's stages up to the slew stage)
     - long-nets rounds 1 and 2 kept (slew pins at ss 315 to 58 to 34, antenna 73 to 9), leaves and insertion kept, gate-diode stage kept (12 diodes, antenna 0); make signoff RECORD=1, sign-off s14: SIGNOFF OPEN, 29 passed, electrical (19 pins at ss) open; every own check passes (``runs/c77_gate_diodes.rst``)
     - as r13
     - +0.078 (sign-off s14)
     - 0
     - +0.060 (ff)
     - as c53
     - 0 router violations, routing check passing, DRC passing
     - as r13
   * - c78
     - as r13 (b9df33a in a build holding c71's stages up to the slew stage)
     - long-nets rounds 1 to 3 kept (slew pins at ss 315 to 50, 16, 15; antenna 73 to 11, 8, 5), leaves and insertion kept (slew pins 0), gate-diode stage kept (8 diodes, antenna 0); make signoff RECORD=1, sign-off s15: 25 checks passed and none failed when last read, ran to its end, verdict and own checks lost with the machine (``runs/c77_gate_diodes.rst``)
     - as r13
     - +0.076 (s15's record)
     - 0
     - +0.060 (ff)
     - as c53
     - routing check passing
     - as r13
   * - m1
     - bb94e88, then 987d3e5 (bench and stimulus only)
     - mutants check with seeds 2 to 4: 83.3%, 80%, 66.7% of 30 caught (fail); after new directed stimulus 93.3%, 90%, 76.7% (seed 4 fails), default draw 96.7% (``runs/m1_mutant_draws.rst``)
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - m2
     - 259f8e8 (model only; first run on c9de1bd's)
     - model measurement of a direct path and an echo of equal strength: every bootstrap recorded with its values up to an echo delay of 498 samples (20 seeds), one of 20 lost at 500, no sync candidate at 504, the B test's lag (on c9de1bd's model: 480, 482 and 520) (``runs/m2_echo_reach.rst``)
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - m3
     - e5f267c, then 5adfdd8's cases (RTL and bench only)
     - mutant draws on the A/321 RTL: default 96.7%, seeds 2 to 6 93.3%, 80% (fail), 73.3% (fail), 90%, 90%; after two cases were changed for seed 3's survivors, seed 3 90% and default 93.3% (one kill lost); after tests in ``test=holdoff`` for seed 4's 105 and seed 5's 95 and 106 (8a17929), seed 4 76.7% (fail) with control at 95% (``runs/m3_mutant_draws.rst``)
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - m4
     - 4a33091 to 057aadf (bench and cases only)
     - bench time and mutant draws: runs simulate 54.3 ms against 58.5 ms, 72 to 76 s against 92 to 95 s on a loaded machine (40 s not met); default 93.3% with the same survivors, seed 4 80% (fail, control 95%), seed 5 96.7%, seed 6 90% after tests for seed 4's 13, seed 5's 9 and 20 and seed 6's 99 (``runs/m4_bench_mutants.rst``)
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - m5
     - 01e98b0 (bench and cases only)
     - mutants left unsettled by m4: ``echo_wrap`` gains a bootstrap whose offset choice turns on the search ramp's first phase (2,065 us more simulated, 56.4 ms in all), which kills the default draw's mutant 4; seed 5's control 96 read from the RTL as losing no term; default 96.7% (control 90%), seed 5 96.7% (control 90%); then (6e3d03e, bench and model test only) every working register written after a commit and before a core reset's reload in the config run and the late_candidate part of ``test=holdoff`` (5.3 us more simulated), which kills seed 2's mutant 8 (seed 2 90% to 93.3%, control 95%) (``runs/m5_unsettled_mutants.rst``)
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - m6
     - 98cd6f5 (model probes, not kept)
     - seed 3's control 106 (``memory_valid`` written at every valid symbol) needs a signaling symbol with one admitted peak; no symbol built on the model came near (327 to 697 peaks against 638 to 711 in the cases), since a correlation in a few bins is rounded by 40 LSB rms against a step of 11 LSB, and a spread one turns its angle, which moves the magnitude estimate by up to 11.8%; not killed and not proved equivalent; seed 3 again 90% (control 90%), 527 s, same survivors (``runs/m6_control_106.rst``)
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - c79
     - as r13 (main at b9df33a, then bb94e88 from the clock tree stage, from an empty build folder)
     - stages up to the route stage, each figure as c53's (overflow 9, 23, 14 at global route, 12 after the antenna stage; detailed route 0 violations in the same 33 rounds; 204 antenna nets, the route stage's round stopped with DRT-0206 and passed the detailed route on); stopped in the ECO (``runs/c79_clean_build.rst``)
     - 56,958
     - -0.055 (global route after the second repair)
     - -0.055
     - not judged
     - 14 after the second repair, 12 after the antenna stage
     - 0 router violations (detailed route)
     - as r13

   * - c80
     - 259f8e8 (the A/321 RTL and the crossing mends; the flow's SRAM view at 0.10 ns), from an empty build folder
     - stopped in the route stage (first antenna round at 32 violations after 24 rounds); detailed route 0 violations in 43 rounds, 173 antenna nets on it; sign-off's extraction of it: setup -0.199 at one endpoint, hold +0.074, SRAM address and mask pins 0.072 ns at worst (``runs/c80_a321_layout.rst``)
     - 57,608
     - -0.205 after the tree; -0.497 at global route after repair, -0.042 after the second repair; -0.199 on the detailed route (sign-off)
     - -0.042
     - +0.097 at ff (global route); +0.074 on the detailed route (sign-off)
     - 31 after the second repair, 32 after the antenna stage
     - 0 router violations (detailed route)
     - 115,096 instances, 47.1%
   * - c81
     - baaefe9 (c80's RTL with no commit while the ring slice's reset asserts), from an empty build folder
     - stopped in the slew stage; detailed route 0 violations in 22 rounds, 229 antenna nets on it; the route stage's and the ECO's antenna rounds, the ECO's timing pass and the slew edit refused on counts that held the violations of a reroute stopped by DRT-1231 (found by p38); sign-off's structure, crossings, size, equiv, rtl and gatesim pass on its netlist and placement (``runs/c81_layout.rst``)
     - 57,609
     - +0.005 after the tree; -0.267 at global route after repair, 0.000 after the second repair; -0.365 on the detailed route (sign-off)
     - -0.365
     - +0.077 at ff (global route); +0.071 at ff on the detailed route (sign-off)
     - 23 after the second repair, 26 after the antenna stage
     - 0 router violations (detailed route)
     - not judged
   * - p38
     - as c81 (the route stage's antenna round 1 on c81's detailed route, its reroute in a fresh session after DRT-1231)
     - 440 diodes; reroute 6,622, 1,739, 1,322, 798 ... violations, the in-session retry's counts less the stopped attempt's 4,868 (``runs/c82_fresh_reroute.rst``)
     - as c81
     - not judged
     - not judged
     - not judged
     - as c81
     - see the record
     - as c81
   * - c82
     - as c81 (c81's stages up to the detailed route; 511e9aa's flow from the route stage on)
     - route stage: antenna round 1 at 0 router violations, 16 antenna nets, routing check passing; round 2 running when the build machine and the run were lost (``runs/c82_fresh_reroute.rst``)
     - as c81
     - -0.365 on the detailed route (sign-off, c81)
     - -0.365
     - +0.071 at ff on the detailed route (sign-off, c81)
     - as c81
     - 0 router violations (detailed route)
     - not judged
   * - c83
     - baaefe9 (079e8a7's flow), from an empty build folder
     - ECO: three passes kept, 0 router violations, routing check passing; antenna session crashed (signal 11), pass 3 goes on with 12 antenna nets; slew stage stopped, build folder lost with the machine (``runs/c83_layout.rst``)
     - 57,609
     - -0.0175 after the ECO (sign-off's extraction); -0.374 on the route stage
     - -0.033
     - +0.0735 at ff after the ECO
     - 23 after the global route's second repair
     - 0 router violations (route stage)
     - 622,635 (placement)
   * - p39
     - as c83 (probe: ECO passes on c83's detailed route, no antenna round)
     - ECO passes 1 to 3, each rerouted to 0 violations with the routing check passing (``runs/p39_eco_passes.rst``)
     - as c83
     - -0.3649, -0.1777, -0.0325, -0.0104 (sign-off, after the detailed route and each pass)
     - -12.670, -0.222, -0.047, -0.019
     - +0.0708 at ff (sign-off)
     - not judged
     - 0 router violations
     - not judged
   * - c84
     - baaefe9 (3d8b27b's flow), from an empty build folder
     - slew stage: the edit met setup (+0.1323 ns) but was refused for two new pins over the slew limit at ff; stages from longnets on not run (``runs/c84_layout.rst``)
     - 57,609 (as c83)
     - -0.0175 after the ECO; +0.1323 on the refused slew edit (sign-off's extraction)
     - -0.033 after the ECO; 0.000 on the refused edit
     - +0.0735 at ff after the ECO
     - 23 after the global route's second repair
     - 0 router violations (ECO; slew edit)
     - 622,635 (placement)
   * - s16
     - baaefe9 (59acf0a, 3d8b27b's flow), ``make signoff`` from a clean checkout on two other machines
     - finished and signed off: SIGNOFF FAIL on antenna (4 nets), slew (726 pins at ss, 45 at tt) and setup at ss; figures as its sign-off printed them, layout and logs not kept here (``runs/s16_clean_checkout.rst``)
     - 57,609 (as c84)
     - -0.008964 (sign-off, 2 endpoints)
     - -0.01615
     - not known
     - not known
     - not known
     - not known
   * - c85
     - baaefe9 (59acf0a), from an empty build folder
     - slew stage (edit refused as on c84), stopped in its antenna rounds; every figure repeats c84's (``runs/s16_clean_checkout.rst``)
     - 57,609
     - -0.0175 after the ECO; +0.1323 on the refused slew edit (sign-off's extraction)
     - -0.033 after the ECO
     - +0.0735 at ff after the ECO
     - 19 at the first global route, 26 after the antenna stage
     - 0 router violations (route stage, ECO)
     - 622,635 (placement)
   * - c86
     - baaefe9 (f01f0fc, flow equal to 59acf0a's), on c85's stages up to the slew stage
     - finished: long-nets round 1 refused (two met1 shorts kept by both retries), later rounds not run; make signoff RECORD=1: SIGNOFF FAIL (rebuilt on c78's committed views; antenna, slack, electrical open as s16); check-schedule fails (299 sinks over 3.50 ns) (``runs/c86_c88_layouts.rst``)
     - 57,609
     - -0.0090 (gate-diode stage's sign-off figure)
     - -0.016
     - +0.0701 at ff
     - as c85
     - routing check passing, DRC passing
     - as c85
   * - c87
     - baaefe9 (22610e6 and c52ae0d: short nets in their pins' box, widened retry), on c85's stages up to the ECO
     - finished: slew edit kept (727 to 411 slew pins at ss), long-nets rounds 1 to 3 kept (87, 65, 64), insertion and gate-diode stages kept (63, antenna 0); make signoff RECORD=1: SIGNOFF OPEN, 29 passed, electrical open (63 pins at ss); check-schedule fails (320 sinks) (``runs/c86_c88_layouts.rst``)
     - 57,609
     - +0.122373 (sign-off)
     - 0
     - +0.069601 (sign-off)
     - as c85
     - routing check passing, DRC passing
     - 706,536 (final)
   * - c88
     - baaefe9 (6ce8fd4: isolating buffers), on c87's stages up to the slew stage
     - finished: long-nets rounds 1 to 3 kept (57, 16, 16 slew pins at ss), insertion and gate-diode stages kept (15 pins, all on one clock net; antenna 0); make signoff RECORD=1: SIGNOFF OPEN, 29 passed, electrical open (15 pins at ss); check-schedule fails (319 sinks) (``runs/c86_c88_layouts.rst``)
     - 57,609
     - +0.116746 (sign-off)
     - 0
     - +0.069943 (sign-off)
     - as c85
     - routing check passing, DRC passing
     - 706,668 (final)
   * - c90
     - baaefe9 (18b7623: insertion stage takes trunk-fed delay cells and gate roots out, mends long port nets), on c88's stages up to the leaves stage
     - finished: insertion phases 2 and 3 kept (schedule misses 323 to 92 to 69, slew pins 16 to 0), gate-diode stage kept (1 antenna net); make signoff RECORD=1: SIGNOFF OPEN, 29 passed, antenna open (1 net); check-schedule fails (69 sinks) (``runs/c89_insertion.rst``)
     - 57,609
     - +0.081089 (sign-off)
     - 0
     - +0.075944 (sign-off)
     - as c85
     - routing check passing, DRC passing
     - 706,593 (final)
