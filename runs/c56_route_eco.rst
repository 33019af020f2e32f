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

FIGURES-C56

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

FIGURES-P2ANT
