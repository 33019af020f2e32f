Run r13: main's changes built from an empty build folder
=========================================================

Run r13 is ``make signoff RECORD=1 THREADS=8`` in a fresh clone of a1f3107 with an empty build
folder: the second repair at global route, the cell locks in the antenna and route stages, the ECO's
acceptance rule and ``res_last``'s register, none of which had been built together before. While it
ran, the ECO runs e1 to e5 (``runs/e1_e5_eco_on_routed_layout.rst``) found that a reroute on a
routed layout leaves clock nets open, so the run was stopped twice at the start of its route stage,
the clone brought forward (b182f12 at 10:11, 2d78e01 at 10:18) and ``make signoff`` started again.
Every earlier stage was kept, since its inputs had not changed in content (``make`` reran nothing
before the route stage). Stage times are wall-clock with eight threads beside the ECO probes.

Synthesis to the antenna stage
------------------------------

::

   synth:    56,958 cells (49 s)
   place:    114,716 instances, 623,786 um2 of cells, utilization 47.1% (1,635 s)
   cts:      94 domain roots, 451 leaf drivers (211 s)
   groute:   overflow 0 at the first route (r10: 35), 27 after repair, 34 after the second repair
             ss setup -1.894 ns before repair, -0.112 after balancing and repair, -0.059 after the
             second repair (TNS -0.059); ff hold +0.090 ns
             slew misses on the route: 146 after repair, 118 after the second (3,748 s)
   antenna:  overflow 29; 915 antenna nets before repair, 4 after, 7,021 diodes (412 s)

The first global route has no overflow at all where r10's had 35 in the east channel; the RTL
change (``res_last``) and its new placement are the only differences before that stage.

Detailed route
--------------

The detailed route ran in the route stage of 2d78e01 from 10:18 and converged at 12:42 (144
minutes, 30 rounds)::

   violations by round: 67,583  39,534  36,695  11,639  5,440  3,132  2,325  1,708  1,250  969
                        623  367  319  252  220  168  162  163  102  94  31  18  14  14  14  14  13
                        12  12  0
   detailed route: 0 violations
   antenna violations after the detailed route: 227 nets (r10: 208, r12: 227)

Main then split the detailed route into a stage of its own (``droute``, c4291a4) with the same
``detailed_route`` command, so that the antenna rounds can be redone without it. r13 was stopped in
its first antenna round, the clone brought to c4291a4, and the detailed route's database
(``route/bsd_detailed.odb``) and its count became the ``droute`` stage's output, with the input
hash that ``make`` computed for it; ``make signoff`` then started again at the route stage at 12:52.

The route stage (its antenna rounds, with the clock wires held FIXED and diodes kept off clock
nets) ran from 12:52 to 14:00::

   antenna round 1: 227 nets, 459 diodes, diodes on clock nets removed: 4
                    reroute 6,658 violations to 0 in 17 rounds; 15 nets left
   antenna round 2: 35 diodes, diodes on clock nets removed: 3
                    reroute 2,701 violations to 0; 8 nets left
   final: 0 routing violations, 8 nets with antenna violations (4,066 s)

Sign-off's routing check on that database (``signoff run --only routing -D stage=route``) fails::

   FAIL  routing      4 of 7 items passed, 210 s
         fail opens: 9 of 65487 signal nets open: clock_ram_clock_u_fft_memory_bank0_port0_net
              (clock_ram_clock_u_fft_memory_bank0_port0/X on li1 at 2524.470 676.658 um does not
              reach clock_ram_clock_u_fft_memory_bank0_port0_pin/A), clock_delay_35_net4850, ...
         fail rules/Metal_Spacing/met1: 3, clock_trunk_4_2_net and net2514 at 3926.445 673.235 um
         fail rules/Metal_Spacing/met3: 174, _08147_ and clock_trunk_0_1_net at 782.690 675.852 um

Every open and every spacing miss is on a clock net, so holding the clock wires made the route
stage worse than the probe of its round on r10 without them (one open trunk net, no spacing miss).
Two causes are likely and neither is confirmed: the repair may cut a clock net's wire where it
places a diode, so removing that diode and holding the wire leaves a gap (the opens lie where
diodes on clock nets were removed, near bank 0's port 0 clock root), and the round takes the
non-default rules off every net first, after which the router keeps only the default spacing to
the held wide trunk wires. The ECO runs e3 to e5 held the clock wires without an antenna round and
passed the routing check.

The ECO stage started at 14:00 on this layout. Sign-off's extraction of the route, read by the
ECO, gave::

   ss  setup worst   -0.805 ns  total    -32.972 ns
   ff  hold  worst   -0.118 ns  total     -0.252 ns
   tt  hold  worst   -0.149 ns  total     -0.149 ns

These figures include the open clock nets (their loads see no wire), so they do not measure the
route itself. The ECO's first pass estimated +0.110 ns with 58 cells resized; its routing gate
cannot pass while the route has opens, and the run was stopped during that pass at 14:14. No
sign-off run was made on r13.

Cause of the open clock nets (probe t1, next session)
------------------------------------------------------

The route's database (``route/bsd.odb``) was read against the detailed route's (``droute/bsd.odb``)
in OpenROAD: the cells at the opens (``clock_trim_265056``, ``clock_delay_354892`` and the others
near 2,520 um, 672 um) stand where they stood, and the open nets have no wire at all
(``clock_trim_26_net5014``, ``clock_delay_35_net4850``, ``clock_leaf_tap_4_south_2_net``: wire in
``droute``, none in ``route``), while ``clock_trunk_0_1_net`` has its wire but no non-default rule.

Probe t1 repeated round 1's repair on r13's detailed route with the changed flow (0d63861: each
clock net's wire read before ``repair_antennas`` and compared after the clock diodes are removed)::

   RESULT 16 non-default rules taken off and put back, 4 diodes on clock nets removed,
          3 clock wires written back
   RESULT clock nets with wire before 868 after 868 in 18 s

So ``repair_antennas`` takes the wire off each net that it gives a diode; with the diode removed
again, the router had no reason to route the net, and the route stage counted 0 violations with
those nets empty. The spacing misses follow from the second cause named above: the rules stayed
off for the reroute. The route and ECO stages now write the saved clock wires back and put the
rules back on before the reroute (``repair_routed_antennas`` in ``flow/wires.tcl``), and the route
stage passes its rounds' layout on only when sign-off's routing check passes on it, otherwise the
detailed route's own layout.

Route stage again (r13e, 0d63861)
---------------------------------

``make signoff RECORD=1 THREADS=8`` was started again in r13's clone at 0d63861 (14:32); the stages
up to the detailed route kept their databases, since their inputs were equal in content, and the
route stage ran from 14:32 to 15:46 (4,438 s)::

   antenna violations after the detailed route: 227 nets
   antenna round 1: 16 non-default rules taken off and put back, 4 diodes on clock nets removed,
                    3 clock wires written back
   antenna round 1: 0 routing violations, 11 nets with antenna violations
   antenna round 2: 16 non-default rules taken off and put back, 4 diodes on clock nets removed,
                    13 clock wires written back
   antenna round 2: 0 routing violations, 8 nets with antenna violations
   sign-off's routing check on bsd_round2.odb not passed: fail rules/Metal_Spacing/met3: 2 ...
      clock_trunk_1_1_net and net2518 at 4093.770 674.485 um, ... at 4093.845 674.485 um
   final: 0 routing violations, 227 nets with antenna violations (the layout of
          build/bsd/droute/bsd.odb, since the last round left misses in sign-off's routing check)

No clock net is open any more and 175 of the 177 spacing misses are gone. The two that stay lie at
one place: in the exported DEF the trunk's via landing is a met3 patch
``RECT ( -300 -300 530 300 )`` at (4,093.540, 674.900) um, reaching down to 674.600 um, and round
1's reroute of ``net2518`` ran met3 at 674.220 um (upper edge 674.370 um), 0.23 um from it against
0.30 um. The router counted no violation, and ``drt::check_drc`` over that box in an OpenROAD
session on the round's database counted 0 markers as well, while sign-off's check, which reads the
nets back from the DEF, finds the two. Why the router does not see that patch on the held wire is
not known. The gate passed the detailed route's own layout on, with its 227 antenna nets, to the
ECO, whose antenna rounds try again under the same check.

The ECO of r13e (15:46 to 16:03) read sign-off's extraction of the detailed route's layout::

   ss  setup worst   -0.411 ns  total     -7.928 ns
   ff  hold  worst    0.034 ns  total      0.000 ns
   tt  hold  worst    0.065 ns  total      0.000 ns
   placement misses in the routed layout: 3

Its first pass resized 33 cells and added one (flow's estimate: setup +0.111 ns at ss), rerouted 79
nets to 0 router violations, and sign-off's routing check passed all six routing items; the check
as a whole failed all the same (``fail pending/*: nothing fails under the pending row bsd:routing:
remove the row``), since the row for r13's opens was still listed, and the gate, which looked for
the check's PASS line, refused the pass and passed the route's layout on unchanged. Sign-off started
on that layout at 16:03 and was stopped at 16:19 (gatesim and ir had passed, DRC was running), since
a sign-off of the unrepaired layout would not have been the run's best. The row was removed, the
gate now reads the routing items of sign-off's report (``scripts/routing_items.py``, fed765b, not yet
used in a run), and the ECO makes one antenna round (ac452ea): r13f below.

ECO and sign-off (r13f, ac452ea; sign-off run s6)
-------------------------------------------------

``make signoff RECORD=1 THREADS=8`` was started once more at ac452ea (16:21; the bsd:routing row
removed, the ECO making one antenna round). Only the ECO and later stages ran. The ECO (16:21 to
about 16:48)::

   SLACK BEFORE (routed parasitics)     ss setup -0.411 ns, TNS -7.928; ff hold +0.034; tt hold +0.065
   pass 1: 33 cells resized, 1 new, 79 nets rerouted, 0 router violations
           sign-off's routing check on bsd_candidate.odb: PASS
   SLACK BEFORE PASS 2 (sign-off's extraction of pass 1)
                                        ss setup -0.117 ns, TNS -0.117; ff hold +0.056; tt hold +0.156
   pass 2: 5 cells resized, 16 nets rerouted, 0 router violations
           routing check: fail opens: 1 of 65488 signal nets open: clock_leaf_tap_0_south1_5_net
           (u_detect.earlier_magnitude[10]$_DFFE_PP_/CLK ... does not reach
           u_detect.earlier_magnitude[0]$_DFFE_PP_/CLK)
   timing repair, pass 2 not applied: ... build/bsd/eco/bsd_timing.odb is passed on unchanged

So a reroute of only 16 nets, with every clock wire held FIXED, still left a clock leaf net open.
The sign-off command's guide (``signoff help closing``, section "ECOs (seen on sky130hd)") says the
same of the router: it also moves neighbours and clock trunks, and a FIXED wire type or dont_touch
changes nothing; holding wires takes a scratch session from the DEF in which the held nets are
special. A refused pass also ends the stage, so the ECO's antenna round
did not run. Both stay open (bsd-eco).

Sign-off s6 (``signoff run signoff/bsd.toml -j 8 --record``, 1,634 s for its slowest check, DRC)::

   SIGNOFF OPEN bsd (not signed off): 25 passed; open: antenna, slack, clocks, electrical, rebuilt;
   not applicable: frozen, levels, faults, record
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  slack        47 of 48: setup/func/ss_100C_1v60: -0.11708 ns, u_fly0.operand_b[6]$_DFF_P_/Q
                      to u_fly0.carry_im[10]$_DFF_P_/D; 1 of 16771 endpoints miss
   OPEN  antenna      226 nets break an antenna rule (worst ratio 1,250.22 against 400)
   OPEN  electrical   slew at ss 1,152 pins over, worst wire4368/A 1.805 ns; tt 82; ff 3
   OPEN  clocks       slew at tt 255.23 ps (at most 150), 326 of 8,180 pins over
   OPEN  rebuilt      the committed views were r10's (committed from r13f since)

Figures of s6: hold +0.056 ns at ff, +0.149 at tt; cell area 709,564 um2, utilization 48.5%,
71,729 placed cells; power 139.34 mW (SRAMs 83.51, clock 18.30); IR drop 1.583% (28.5 mV); wire
length 5,425,321 um; mutants 96.7% (control 90%); lines 99.6%, branches 99.0%.

The own checks on the same layout::

   scan shift      PASS (10 chains, 8,160 flops, 0 wrong)
   four-state      PASS
   hold-area       pass: 39 hold buffers, 394 um2 of 709,564 um2, 0.06% (budget 8.0%)
   check-schedule  FAIL (596): clk_core 3.053 to 3.658 ns, spread 0.605; ram_clock 2.407 to 2.845
                   against 2.473; acc_loop 2.843 to 2.900 against 2.773 (pass); peak_loop 3.101 to
                   3.108 against 3.273; captures within 0.059 ns of their macro pins (pass)
   check-layout    FLOORPLAN CHECK PASS (r10: 27 read-data loads not fixed, 1 east-end cell out)
   check-views     views: pass (r10: res_last 4.879 against 4.675 ns)

Against s5 (r12, no ECO): setup -0.430 ns on 55 endpoints to -0.117 on 1; slew pins at ss 1,133 to
1,152 (worst 2.413 to 1.805 ns); clock-pin slew 243.8 ps on 308 pins to 255.2 on 326; antenna 227
to 226; hold +0.077 to +0.056 ns at ff. The views, the schedule and integration tables, the layout
picture and ``runs/signoff.csv`` were committed from this run.

Not done on r13f: a second ECO pass (refused), any antenna repair on the final layout, the clock
change of branch cts-probe (run c53).

Probe p1: the route stage's rounds without held clock wires
-----------------------------------------------------------

To see whether holding the clock wires FIXED hides the trunk's patches from the router (the two
spacing misses of r13e), r13's stages up to the detailed route were copied into a build of their own
and the route stage run with the clock wires left ROUTED through the reroute (branch p1, one change
to ``reroute_holding_clocks``; eight threads, 17:33 to 18:36)::

   antenna round 1: 16 non-default rules taken off and put back, 4 diodes on clock nets removed,
                    3 clock wires written back
   detailed route stopped on u_ring.copy_pending[0]$_DFF_PN0_/RESET_B without access point;
                    wires of 4 nets removed
   antenna round 1: 2060 routing violations, 16 nets with antenna violations
   final: 0 routing violations, 227 nets with antenna violations (the detailed route's layout)

Without the hold the reroute stopped on a pin without access point and then ended its 24 rounds at
2,060 violations, where r13e's held round reached 0; holding stays. The cause of the two spacing
misses is not found.
