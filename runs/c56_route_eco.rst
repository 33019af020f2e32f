Runs c54 to c56, p2 and p3: antenna rounds and ECO passes on c53's detailed route
=================================================================================

Run c53 (``runs/c47_clock_balancing.rst``) routed r13's placement with main's clock stage to 0
router violations; its route stage's antenna round then left 11 router violations, so the detailed
route's layout with 204 antenna nets went on, and its ECO kept a third pass that made setup worse.
The runs below work on c53's build folder from its detailed route (``droute``, unchanged, so
``make`` reran nothing before the route stage) with the route stage and the ECO of branch c53 at the
commits named. Threads: eight for the route stage, six for the probes beside it.

Where the antenna round stuck (c53, read for c54)
-------------------------------------------------

c53's round (204 nets, one repair iteration at a ratio margin of 10) rerouted from 1,870 violations
in its first round to 11 in its 21st and stayed at 11 to its 24th. The router's report
(``route/drc.rpt``) puts all 11 within 40 um of one another (x 3,790 to 3,822 um, y 586 to
611 um), ten met1 spacing misses and a short among eight nets: ``_18762_``, ``_18763_`` and
``_18764_`` (select nets of a222oi_1 cells, eleven loads each), ``net2461``, ``net2508``,
``net2581``, ``net2584`` and ``net4497``. The spot is a crowd of a222oi_1 and nand2 cells with
twelve diodes of the antenna stage among them; of the eight nets only ``net4497`` is among the 204
antenna nets.

Run c54: the named nets routed again
------------------------------------

Branch c53 at bd1195a: up to three antenna rounds, each kept only when sign-off's routing check
passes on it, and a reroute that ends with 1 to 100 violations takes the wires off the signal nets
that they name and routes again (twice at most). The first round ended at the same 11 violations;
the retry took the wires off the eight nets, rerouted, and ended at 11 again, the same nets. Stopped
by hand in the second retry.

Run c55: their new diodes removed too
-------------------------------------

Branch c53 at 1bec69d (two rounds, the retry also removing the round's diodes on the named nets):
11 violations again after the round; the retry removed 8 nets' wires and 2 diodes and rerouted from
409 violations, and stood at 197 in its fifth round when it was stopped by hand, since the next
change was ready.

Run c56: the nets near the spot put back as they were
-----------------------------------------------------

Branch c53 at a8c732a: the retry removes every diode of the round within 10 um of a violation or on
a named net, puts each net that loses one back to the wire that it had before the round (its
antenna violation then stays), and routes the other named nets again.

The round (one repair iteration at a ratio margin of 10 on 204 nets; 6 diodes on clock nets
removed and 5 clock wires written back) rerouted from 5,940 violations to 11 in 21 rounds and stayed
at 11 to its 24th, as in c53. The retry then removed 4 of the round's diodes, put 2 nets back and
took the wires off 7 others; its reroute went 385, 305, 255, 223, 221, 221, 217, 215, 184, and
in its ninth round the router stopped with its own connectivity check::

   Error: net2466 3 pin not visited #guides = 204
   [ERROR DRT-0206] checkConnectivity error.

``net2466`` joins ``wire2508``'s output to a222oi_1 B2 pins in the spot. The stage then passed the
detailed route's layout on (204 antenna nets). Which of the nets were put back was not reported;
the retry now names them. The nets put back were written ROUTED; they are now held FIXED until the
reroute ends (0fdef83), on the reading that the router reworked their restored wires within the new
guides that the repair had made for the diodes. That reading is not confirmed. (0fdef83's commit
message says the retry had reached 0 violations first; it had not: the error came at 184.)

Run c56 then went on by hand: the clone was brought to 0fdef83, the route stage's input hash
rewritten for it by ``make build/bsd/route/inputs.sha`` and its outputs (the detailed route's
layout, passed on) touched, so that ``make signoff RECORD=1 THREADS=8`` started at the ECO at
22:39 without routing again. Run c57 is the route stage of 0fdef83 itself, from the same detailed
route in a copy of c53's build folder, with six threads beside it.

c56's ECO (0fdef83, eight threads, 22:39 to 23:45, 3,982 s). The figures are sign-off's slack
check (``--only slack``) on each layout, as the ECO reads them from ``scripts/slack_figures.py``
(worst setup, worst hold, total negative setup slack, ns)::

   route (detailed route's layout)  -0.498  +0.060  -6.791
   pass 1: 31 cells resized or with swapped pins (19 resized), 88 nets rerouted, 0 router
           violations, routing check passes       -0.047  +0.060  -0.069   kept
   pass 2: 8 cells, 25 nets                        -0.027  +0.060  -0.027   kept (1 endpoint)
   pass 3: 12 cells, 40 nets                       -0.053  +0.060  -0.128   not kept
   worst path after pass 2: u_peak.best_second[1] to u_detect.product_operand[6] (as in p2);
   after pass 3 it moved to u_fly0.operand_b[6] to u_fly0.carry_im[10]

The repair's own estimate after each pass read +0.022, +0.100 and +0.102 ns. Every cell on a clock
net (9,144) was held dont_touch through the repair; no pass opened a clock net.

The antenna session then worked on pass 2's layout::

   antenna violations before the round: 204 nets
   round 1: 16 non-default rules taken off and put back, 6 diodes on clock nets removed, 5 clock
            wires written back; reroute 5,909 violations to 0 in 20 rounds; 21 antenna nets left
   sign-off's routing check on the round's layout: every item passes (6 of 6)
   ECO's layout: the round's

So on pass 2's layout the round's reroute had no stuck spot, where on the detailed route's own
layout (c53 to c57) the same repair left the 11 violations among the a222oi_1 cells.

Sign-off s7 and the own checks on c56
-------------------------------------

``make signoff RECORD=1 THREADS=8`` went on from the ECO to the final stage (60 s), the hand-off
views, sign-off run s7 and the own checks::

   SIGNOFF FAIL bsd (not signed off): 25 passed; failed: rebuilt;
                open: antenna, slack, clocks, electrical

   antenna     21 nets (r13f/s6: 226)
   slack       setup -0.031 ns at ss on 1 endpoint, u_peak.best_second[1] to
               u_detect.product_operand[6] (s6: -0.117 on 1); hold +0.060 ns at ff, +0.138 at tt
   clocks      clock-pin slew 153.5 ps at tt on 33 of 8,180 pins, worst
               u_fly1.digits_im_negated[16]/CLK (s6: 255.2 ps on 326)
   electrical  slew at ss 637 pins, worst wire4148/A 1.707 ns; 12 at tt, 2 at ff (s6: 1,152)
   rebuilt     the committed views were r13f's (449 and 482 entries differ); c56's are
               committed with this record
   passing     lock, design, size, structure, equiv, bench, coverage, crossings, placement,
               parasitics, grid, corners, power, constrained, sdc, exceptions, macros, ir,
               routing, gatesim, lvs, rtl, mutants, drc and the rest of the 25
   figures     power 139.95 mW (SRAMs 83.51, clock 18.82); IR drop 1.590% (28.6 mV);
               cell area 711,644 um2; utilization 48.5%; 71,740 placed cells; 0 DRC

   own checks  scan shift PASS (ten chains, 8,160 flops); four-state PASS;
               hold area pass (31 cells, 314 um2, 0.04%);
               check-schedule FAIL (209): clk_core 2.908 to 3.457 ns, spread 0.549 (pass),
               ram_clock 0.310 off, acc_loop 0.195 off, peak_loop 0.127 (pass);
               check-layout FAIL: two diodes of the ECO's antenna round on u_ring.bank0's
               dout0[1] and dout0[3], 19.0 and 10.6 um from their pins but PLACED, where the
               check wants every read-data load fixed; check-views PASS

For the first time every ``clk_core`` sink is within the insertion limit on a signed-off layout.
The final stage now sets every load of a read-data net FIRM (2d04606), and run s8 repeats the final
stage, the views, sign-off and the own checks on the same ECO database with it.

Sign-off s8: the final stage again with read-data loads fixed
-------------------------------------------------------------

``make signoff RECORD=1 THREADS=8`` at 2d04606 in the same clone reran the final stage (it set 2
loads FIRM: ``read-data loads set FIRM: 2``), the views, sign-off and the own checks on c56's ECO
database (00:21 to 01:07)::

   SIGNOFF FAIL bsd (not signed off): 25 passed; failed: rebuilt;
                open: antenna, slack, clocks, electrical
   (every figure as in s7: setup -0.031 ns on 1 endpoint, 21 antenna nets, 637 slew pins at ss,
   153.5 ps on 33 clock pins, hold +0.060 ns at ff)

   own checks  scan shift PASS; four-state PASS; hold area pass (0.04%); check-schedule FAIL
               (209, as in s7); check-layout PASS (354 read-data loads, 0 beyond); check-views PASS

``runs/signoff.csv`` holds s8's figures. The views were then copied into ``handoff/`` by ``make
handoff-views``, and ``signoff run signoff/bsd.toml --only rebuilt`` passed on them (3 of 3). The
schedule table of ``doc/skew_schedule.rst`` and the run tables of ``doc/integration.rst`` are c56's
(``make schedule-table RUN=c56``, ``make integration-tables RUN=c56``).

Not done: a route stage whose antenna round converges on the detailed route's own layout; the
clock-pin slew and the groups (clock stage); the slew misses at ss; setup at ss (-0.031 ns).


Probe p2: ECO passes compared by sign-off's slack
-------------------------------------------------

Branch c53 at 94c5be5 (each ECO pass a session of its own, kept only when sign-off's slack
improves; cells with swapped pins counted as changed; cells on clock nets held dont_touch), run by
hand on c53's pass-3 layout (sign-off: setup -0.105 ns at ss, TNS -0.414)::

   first try (29298a1): pass 1 swapped pins on 3 cells and changed no master or place, so no net
                        was rerouted and the pass ended with "changed no cell", while the repair's
                        own estimate read +0.105 ns: a pin swap moves nets to other pins of the
                        same cell, and the routed wires no longer meet them
   pass 1 (94c5be5):    3 cells with swapped pins, 11 nets rerouted, 0 router violations,
                        routing check passes; sign-off: -0.086 ns, TNS -0.260; kept
   pass 2:              5 cells resized, 9 changed, 23 nets rerouted, routing check passes;
                        sign-off: -0.105 ns, TNS -0.413; not kept, passes end
   worst path (pass 1): u_peak.best_second[1] to u_detect.product_operand[6], east to west through
                        three buf_16 wire repeaters (0.36, 0.97 and 0.82 ns at 0.20 to 0.28 pF)
                        and a maj3 carry chain; launch clock 3.240 ns, capture 3.003 ns

The repair's estimate after each pass (+0.105 and +0.103 ns) lay 0.19 and 0.21 ns above sign-off's
figure: the nets of a resized or swapped cell lose their extracted parasitics and are estimated
from placement with the flow's layer values, which on these detoured wires reads low.

Probe p3: a larger setup margin, and repair_design
--------------------------------------------------

On p2's pass-1 layout (-0.086 ns), one pass with ``-setup_margin 0.3`` in place of 0.1 resized 29
cells, changed 77 and rerouted 227 nets (0 router violations, routing check passes): sign-off
-0.081 ns, TNS -0.163. The repair's estimate read +0.245 ns, 0.33 ns above sign-off's, so a larger
margin moves more cells without closing the gap; the flow keeps 0.1. On that layout (p3b) a pass of
``repair_design`` in place of the timing repair stopped with RSZ-3006 (failed to insert a buffer
before the loads of net ``_35683_``) after resizing 3 cells: slew at ss 551 pins (568 before),
worst wire4148/A 1.708 ns (c53's pass-3 layout: 568 pins, the same worst). Repair of the slew misses on the routed layout by the resizer
stays out of the ECO.

Probe p2 again: the ECO's antenna session
-----------------------------------------

The ECO's antenna session (29298a1, then a8c732a) was started on p2's pass-1 layout twice and stopped
by hand both times (the second time at 127 violations in its reroute), since c56's ECO was to take
the same step; it gave no figure.

Run c58: guides put back with the wires
---------------------------------------

In c57's build, the route stage of branch c57 at 2940ac7 (0fdef83 with a net's global-route guides
saved with its wire and put back with it; the round trip of guides was checked on three nets). The
round again ended at 11 violations, the retry put back ``net2466`` and ``net4497`` and routed the 7
others again, and the reroute stopped with the same error in its fourth round (209 violations)::

   Error: net2466 3 pin not visited #guides = 214
   [ERROR DRT-0206] checkConnectivity error.

So neither the wire type nor the guides decide it: the router itself breaks ``net2466`` while it
works in the spot. The wire that is put back equals the one before the round (the round trip of
``wire_ops`` and ``write_wire`` is exact on ``net2466`` and on 3,000 nets of c53's detailed route).
The guide change stays on branch c57 and out of main. Left for a later run: holding such nets as
special nets in a session of their own (``signoff help closing``, ECOs), or leaving the spot's nets
without diodes in the repair.
