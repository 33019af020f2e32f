Runs r10 to r12: a clean build of main, long-net detours, and a second repair at global route
=============================================================================================

Run r10 is ``make signoff RECORD=1 THREADS=8`` in a fresh clone of e1b6140 (main: the result
port's field registers, repair margins at global route, and the ECO's acceptance rule below) with
an empty build folder. Runs r11 and r12 are the same command in fresh clones of branches r11 and
r12, each one change on top of e1b6140.

Long nets round the channel (probe on r8)
-----------------------------------------

Sign-off s3 found 5,103 slew misses at ss on nets that the flow's repair had passed at global
route. A probe read r8's final layout with s3's own ss extraction and with the flow's placement
estimates, and measured every routed net against its half-perimeter (``report_wire_length
-detailed_route`` and the pins' positions in OpenROAD)::

   net3711  wire3753/X (buf_12) at (2657, 526) -> wire3752/A at (3385, 456), half-perimeter 799 um
            flow estimate 0.107 pF, 0.36 ns;  sign-off: 0.478 pF, 3.8 kOhm, 1.95 ns
            routed 2,338 um: north to y = 656, west to x = 2,440, down met2 to the south strip
            (y = 34), 820 um east on met1 along the die's edge, back up between the banks
   read_data[57]  _67490_/X (and2_4) -> two loads 510 to 700 um east: estimate 0.100 pF,
            sign-off 0.473 pF; the and2_4 then takes 2.5 ns into the next gate

   nets routed over 300 um                    3,786
   of them over 1.5 x their half-perimeter      812
   over 2 x                                     259
   over 3 x                                      16

Two thirds of net3711's wire is detour, and much of its capacitance is coupling to neighbours that
run beside it in the same strip (up to 76 fF to one neighbour). The global route's overflow sits in the same place: r10's
first global route has 35 overflows, all horizontal, in the channel and the gap between the east
banks (x = 2,500 to 4,000 um, y = 400 to 800 um).

ECO acceptance (probe on r8)
----------------------------

The ECO (``flow/eco.tcl``) now keeps its edits only if the reroute is clean and the placement
legal; otherwise it passes on the last good database and says so. Run on r8's routed database with
the same extraction, it did what r8's ECO had done (RSZ-0074 after 7 resizes and one buffer, the
DRT-1231 retry on ``u_slice.status_records[7]``, 357 violations after the reroute) and then::

   placement check after timing repair: DPL-0033
   timing repair not applied: 357 routing violations, placement illegal; .../route/bsd.odb is
   passed on unchanged

so ``make signoff`` no longer stops there, and the report shows that no ECO was applied.

Run r11: repeated wires cut at 500 um
-------------------------------------

Branch r11 at 7c3e6cf: ``repair_design -max_wire_length 500`` at placement, after the tree and at
global route, so that a repeater stage would stay under 0.75 ns even when routed three times its
length, and one more slew repair on the route after repair.

::

   place:   116,191 instances (r10: 114,661), 636,507 um2 of cells (+2.2%), utilization 47.3%
            repair_design: 1,162 long wires, 6,077 buffers (r10: none counted, 4,553)
   cts:     ss setup -0.092 ns (r10: -0.027)
   groute:  overflow 2,475 at the first route (r10: 35), 2,419 and 2,606 during the balance;
            ss setup -2.779 ns, ff hold -0.122 ns before repair (r10: -1.758, +0.041)

The overflow sits where r10's does, ten to fifty times over: 894 horizontal overflows at x = 3,500
to 4,000 um, y = 400 to 600 um and 856 at y = 600 to 800 um, the channel north of the second
working bank. The 1,524 more buffers raised it in the channel where r10's overflow already sat. The run was
stopped in its global route. Bounding the wire length fixes a symptom of the detours and makes their cause worse.

Run r12: a second repair on the route after repair
--------------------------------------------------

Branch r12 at 9b22196: the global-route stage counts the slew misses on the route that follows its
repair, repairs slew, setup and hold once more on that route and routes again. Its synthesis to
clock-tree stages were taken from r10's build, whose inputs are equal in content, so ``make``
started at the global route (6 threads, beside r10).

::

   groute:  up to the first repair as r10 (overflow 35, 49 after repair; ss setup -0.192 ns)
            slew misses on the route after repair: 103, capacitance 1
            second repair: 418 slew and 2 capacitance misses at the 20% margin, 268 cells resized,
            111 + 11 buffers, 11 hold endpoints
            overflow 38 after the second repair (r10: 49)
            slew misses left on the global route: 76, capacitance 0
            ss setup -0.087 ns (TNS -0.102) (r10: -0.192, -0.587); ff hold +0.099 ns (r10: +0.036)
   antenna: 940 nets before repair, 2 after (r10: 909, 5), 6,468 diodes (r10: 6,814)
   time:    groute 3,710 s, antenna 432 s

The route after the first repair shows 103 slew misses to the flow's estimates where sign-off s3
found 5,103 on r8's routed layout: the global route does not see most of what the detailed route
and sign-off's extraction add, so this change cannot be the whole cure for slew, but it improved
every figure that the global route gives. It is merged into main.

Antenna stage and the floorplan check (probe on r10)
----------------------------------------------------

s3's floorplan check failed on 45 of 353 read-data loads and 5 east-end cells outside their
region. ``scripts/check_floorplan.tcl`` on r10's stage databases places the cause in the antenna
stage::

   place, cts, groute:  352 read-data loads fixed within 30 um (0 beyond); both end regions pass
   antenna:             354 loads, 27 beyond: 25 capture registers changed from FIRM to PLACED
                        by the repair's legalizer, and 2 diodes; 1 east-end cell outside

The antenna stage now locks every cell while the diodes are placed and gives each its status back
afterwards (0269415). Run on r10's global-route database with that change::

   antenna violations on the global route: 909 nets before repair, 5 after (as r10)
   diodes: 6,572 (r10: 6,814); global route overflow 50 (as r10)
   FAIL  every SRAM read-data load fixed within 30.0 um of its pin (354 loads, 2 beyond)
         u_ring.bank0.macro/dout0[1] load ANTENNA_431 37.4 um away
         u_ring.bank0.macro/dout0[24] load ANTENNA_432 18.7 um away
   pass  west end units inside their region (1342 named cells, 0 outside)
   pass  east end units inside their region (2669 named cells, 0 outside)

Two diodes on read-data nets remain outside the check: one lies 37.4 um from its pin, and neither
is fixed. The change is in main but was not part of r10 or r12.

Run r10: make signoff from an empty build folder
------------------------------------------------

``make signoff RECORD=1 THREADS=8`` in a fresh clone of e1b6140, started at 03:09 with an empty
build folder, ran without help through every stage.

::

   synth 58 s, place 1,423 s, cts 175 s, groute 3,182 s, antenna 303 s, route 6,641 s, eco 698 s,
   final 54 s
   synth:   56,975 cells
   place:   114,661 instances, 623,091 um2 of cells, utilization 47.1%
   cts:     ss setup -0.027 ns (TNS -0.069), ss hold +0.173, ff hold +0.050
   groute:  overflow 35 at the first route, 49 after balance and repair
            ss setup -1.758 ns before repair, -0.192 ns (TNS -0.587) after; ff hold +0.036 ns
   antenna: 909 nets before repair, 5 after, 6,814 diodes; overflow 50
   route:   0 violations after 28 rounds (111 minutes); 208 nets over the antenna rule, more than
            the 100 that the stage repairs, so its database is the detailed route's own
   eco:     sign-off's extraction: ss setup -0.488 ns (TNS -2.916), ff hold +0.061, tt hold +0.162
            setup repair stopped: RSZ-0074 (net _15958_, a global route to 1 of 2 pins)
            5 cells resized, 15 nets rerouted; detailed route stopped on
            u_detect.root[8]/RESET_B without access point, its 6 nets cleared, then 0 violations
            placement check: DPL-0033 (6 padding misses at tie cells beside mask registers)
            timing repair not applied; the routed database passed on unchanged

Every figure up to the detailed route equals run r9b's, built from the same scripts, to the last
digit, on 8 threads where r9b had 7.

The six padding misses were already in the routed layout (``check_placement`` with the tie cells'
padding on r10's route database lists the same six), so the ECO's acceptance now counts only the
misses that it adds.

Sign-off s4 (r10)
-----------------

``make signoff RECORD=1`` went on to ``signoff run signoff/bsd.toml -j 8 --record`` (06:41 to
07:09) and the own checks on r10's final layout, which is the detailed route's::

   SIGNOFF OPEN bsd (not signed off): 25 passed; open: antenna, slack, clocks, electrical, rebuilt;
   not applicable: frozen, levels, faults, record
   OPEN  antenna      208 nets break an antenna rule on 272 pins, side-area ratios up to 3,212
                      against 400 (_00182_ on met3 at u_corr.shifted_y[19]/D,
                      ratio 564.88, at most 400, and 207 more)
   OPEN  electrical   slew at ss: 1,798 pins over 0.75 ns (s3: 5,103), worst wire3769/A 2.03 ns;
                      tt 380 pins, ff 67; no capacitance miss (s3: 3)
   OPEN  slack        setup/func/ss: -0.48751 ns, u_fly1.digits_re[18] to u_fly1.save_re[17];
                      26 of 16,792 endpoints miss, by 2.916 ns in all (s3: -0.654, 78, 30.63)
   OPEN  clocks       slew at tt: 237.54 ps (at most 150), 318 of 8,179 pins (s3: 241.9, 325)
   OPEN  rebuilt      no committed views in the clone
   PASS  routing, drc (1,654 s), lvs, rtl, ir, power, gatesim, crossings, placement, grid,
         parasitics, corners, constrained, sdc, exceptions, macros, goals, size, structure, equiv,
         bench, coverage, mutants, design, lock

Figures (report.json): hold slack +0.061 ns (ff), +0.162 (tt); power 139.33 mW on the workload
(SRAMs 83.51, clock 18.44); IR drop 1.582% (28.5 mV); 71,411 placed cells, 705,089 um2 of cell
area (48.4%); wire 5,450,410 um with 585,513 vias; 0 router and 0 DRC violations; synthesized
cells 56,967; shift mode setup +8.565 ns at ss.

Own checks on the same layout::

   SCAN SHIFT PASS
   FOUR STATE PASS
   hold buffers 40, 398 um2 of 705089 um2 standard cells: 0.06% (budget 8.0%)
   clk_core   -            7050   3.103   3.304   3.546       -   0.443  FAIL
   clk_core   ram_clock     368   2.516   2.676   2.824   2.504   0.320  FAIL
   clk_core   acc_loop      234   3.004   3.028   3.090   2.804   0.286  FAIL
   clk_core   peak_loop      33   3.202   3.206   3.208   3.304   0.102  pass
   schedule: FAIL (622)         (every macro's capture registers within 0.071 ns of its pin: pass)
   FAIL  every SRAM read-data load fixed within 30.0 um of its pin (354 loads, 27 beyond)
   FAIL  east end units inside their region (2669 named cells, 1 outside)
   ss: output_early of res_last against clk_core (fall): view 4.879 ns, block 4.675 ns
   views: FAIL (4)
   make signoff: not signed off, failed:signoff check-schedule check-layout check-views

The floorplan check's misses are the antenna stage's (above); the view check's are ``res_last``'s
two paths, now one register in main (95620ca, not yet built).

During the own checks, ``make scan-shift`` ran the ECO stage a second time: the ECO had passed on a
copy of the routed database, which kept the route's date and so was older than the ECO's input
hash. The rerun gave the same result. The copy was then dated by hand (``touch``) as soon as the
rerun ended, so that the later checks did not run it again; the ECO now dates its copy itself
(158ca81).

Sign-off s5 (r12)
-----------------

r12 went on beside r10 on 6 threads: its detailed route ended with 0 violations after 6,361 s and
227 antenna nets (r10: 208); its ECO read setup -0.430 ns (TNS -11.84) in sign-off's extraction
before repair (r10: -0.488, -2.92) and ff hold +0.077 ns; the repair stopped with RSZ-0074, the
reroute was clean, and the result was refused for the same pre-existing padding misses. Its
``make signoff RECORD=1`` then ran sign-off and the own checks unattended (the ECO's copy was dated
by hand at once, as in r10)::

   SIGNOFF OPEN bsd (not signed off): 25 passed; open: antenna, slack, clocks, electrical, rebuilt
   OPEN  antenna      227 nets (r10: 208)
   OPEN  electrical   slew at ss: 1,133 pins over 0.75 ns (r10: 1,798), worst _67081_/C1 2.413 ns on
                      a net with a diode; tt 126 (380), ff 13 (67); no capacitance miss
   OPEN  slack        setup/func/ss: -0.4299 ns, u_peak.best_second[0] to u_detect.spacing[3];
                      55 of 16,771 endpoints miss, by 11.84 ns in all (r10: -0.488, 26, 2.92)
   OPEN  clocks       slew at tt: 243.77 ps, 308 of 8,179 pins (r10: 237.54, 318)
   figures: hold +0.077 ns (ff), power 139.37 mW, IR drop 1.583%, 708,147 um2 of cell area

   SCAN SHIFT PASS, FOUR STATE PASS
   hold buffers 51, 508 um2 of 708147 um2 standard cells: 0.07% (budget 8.0%)
   clk_core   -            7050   3.103   3.285   3.531       -   0.428  FAIL
   clk_core   ram_clock     368   2.495   2.653   2.885   2.485   0.400  FAIL
   clk_core   acc_loop      234   3.000   3.023   3.093   2.785   0.308  FAIL
   schedule: FAIL (593)
   FAIL  every SRAM read-data load fixed within 30.0 um of its pin (352 loads, 24 beyond)
   FAIL  east end units inside their region (2669 named cells, 4 outside)
   views: FAIL (4)

The second repair cut the slew misses at ss by 37% and the worst setup miss by 0.058 ns, and left
more endpoints just short (55 against 26) and 19 more antenna nets. Neither run's layout has an
ECO.

Antenna round with locked cells (probe on r10)
----------------------------------------------

The route stage's antenna round of 158ca81, run by hand on r10's detailed route (208 nets, 3
threads): 431 diodes went into free sites with every cell locked; the router stopped once with
DRT-1231 on ``u_detect.root[8]/RESET_B`` and went on after the retry, started from 6,534
violations (r8's round without locks: 13,559) and reached 0 after 22 rounds::

   antenna violations after the detailed route: 208 nets
   antenna round 1: 0 routing violations, 13 nets with antenna violations
