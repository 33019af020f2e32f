Run c79: main's flow from an empty build folder
===============================================

Runs c77 and c78 were built on c71's stages up to the slew stage, whose route, ECO and slew stages'
input hashes had been rewritten by hand (``runs/c56_route_eco.rst``, ``runs/c65_long_nets_up.rst``).
The machine that held those build folders was replaced, and with it every cached stage. Run c79 is
``make handoff``, ``make handoff-views`` and ``make signoff RECORD=1``, all at ``THREADS=8``, in a
fresh clone of b9df33a with an empty build folder, started at 00:54. At 01:22, in the clock tree
stage, the clone was brought to bb94e88 (the stages that edit the routed layout share
``flow/edits.tcl``; nothing before the ECO changed) and make started again: every finished stage
was kept, since its inputs were equal in content, and the clock tree stage ran again.

Stages
------

Each stage's time is the wall-clock time that make recorded (``build/bsd/STAGE/time.txt``)::

   synth 57 s, scan 5 s, floorplan 12 s, pdn 8 s, gplace 35 s, place 1,492 s, cts 229 s,
   groute 3,541 s, antenna 242 s, droute 7,058 s, route 3,666 s

The stages repeat the earlier build of the same flow exactly, as far as their figures show:

.. list-table::
   :header-rows: 1

   * - figure
     - c79
     - earlier
   * - cells after synthesis
     - 56,958
     - 56,958 (r13)
   * - instances after placement
     - 114,716
     - 114,716 (r13)
   * - global route overflow: first route, after repair, after the second repair
     - 9, 23, 14
     - 9, 23, 14 (c53)
   * - setup at ss after the second repair (global-route parasitics)
     - -0.055 ns
     - -0.055 ns (c53)
   * - overflow after the antenna stage
     - 12
     - 12 (c53)
   * - antenna nets on the global route before and after repair
     - 904, 1 (6,539 diodes)
     - not recorded
   * - detailed route: violations by round
     - 67,496 38,504 36,596 11,766 4,791 ... 10 2 2 2 0 (33 rounds)
     - the same 33 counts (c53, ``runs/c47_clock_balancing.rst``)
   * - antenna nets after the detailed route
     - 204
     - 204 (c53)

The route stage then behaved as in c57, the route stage of 0fdef83 on c53's detailed route::

   antenna round 1: 16 non-default rules taken off and put back, 6 diodes on clock nets removed,
                    5 clock wires written back
   detailed route left 11 violations; 4 diodes of the antenna round near them removed and 2 nets
   put back as before the round, wires of 7 other signal nets named in them removed, route again (1)
   detailed route of antenna round 1 stopped: DRT-0206
   final: 0 routing violations, 204 nets with antenna violations (the layout of
   build/bsd/droute/bsd.odb, since the last round left -1)

So the detailed route's own layout goes on to the ECO, whose antenna round did the repair in c56.
The ECO stage (bb94e88, the first run of ``flow/edits.tcl``'s SPEF reader and placement-miss count
in a full flow) started at 05:29. Its passes repeat c56's (sign-off's slack, worst setup, worst
hold and total setup in ns)::

   route (detailed route's layout)  -0.4976  +0.0596  -6.7910
   pass 1: 31 cells, 88 nets rerouted, 0 router violations, routing check passes
                                    -0.0466  +0.0596  -0.0692   kept   (c56: -0.047, -0.069)
   pass 2:                          -0.0267  +0.0596  -0.0267   kept   (c56: -0.027)

Pass 3 was being judged at 06:14, when this record was written; the antenna session was still to
come, and the run was stopped there.

Not done in c79: the rest of the ECO and every later stage, the hand-off views, sign-off and the own checks. Its
build folder holds every stage up to the route stage, so ``make signoff RECORD=1`` in it goes on
from the ECO.
