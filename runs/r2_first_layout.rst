Run r2: first routed layout
===========================

Run r2 is the first pass of the whole flow to GDS: RTL of 348c93d, flow of 679f40d with the routing
and ECO stages as committed up to 67f78bc, built by ``make signoff RECORD=1``. The placement (p6)
has the working-bank gap at 200 um, the ring-bank gap at 100 um and density 0.50, and the clock
tree (c9) has light domain roots and trees of at most 120 registers.

Global route
------------

Ten rip-up rounds at layer adjustments of 0.30, 0.20, 0.05 and 0.05 left 94 overflows, nearly all
on nets into outer SRAM pins that the router drew across the macros. Two earlier attempts of the
stage stopped inside ``repair_design`` and then inside ``repair_antennas`` with GRT-0232, since the
incremental global routes that those commands drive did not allow congestion. The stage now sets
``-allow_congestion`` on its incremental routes, and after an antenna repair that stops in this way
it routes the whole design again. Slack at ss and ff on global-route parasitics::

   at global route          ss setup -2.200 ns (TNS -271.3)   ff hold +0.005 ns
   after balance, repair    ss setup -0.113 ns (TNS -1.34)    ff hold +0.052 ns

The antenna repair had placed 3,335 diodes when it stopped.

Detailed route
--------------

Each round took about ten minutes on 14 threads. The rounds were bounded to four, so that the
layout would reach sign-off within the session::

   round            0        1        2       3
   violations   67,218   49,307   46,995   7,282

Of the 7,282 left, 4,849 are shorts and 2,395 metal spacing, 5,988 of them on met1 and 1,206 on
met2, and 6,000 of them lie in the centre channel beside the working banks (x = 3,000 to 3,900 um)
and the ring banks (x = 1,800 um). The channel there is packed at about 50% by the butterflies,
capture registers and operand crossbar, and met1's adjustment was lowered from 0.45 to 0.30 to
clear the global route, so more of met1 went to wires and less was left for pin access. check_antennas
found 416 nets over the rule. With over 1,000 violations the antenna rounds after detailed routing
and the ECO were skipped.

Routed timing from the flow's extraction (``build/bsd/eco/eco.rpt``)::

   ss setup -0.145 ns (TNS -0.169)   ss hold +0.239 ns
   ff setup +3.234 ns                ff hold -0.045 ns (TNS -0.184)

Next
----

- Give the router the rounds it needs (the violation count fell by 85% in round 3 alone) and put
  met1's adjustment back to 0.45 with met2 at 0.20.
- Spread the centre channel beside the working banks, which holds most of the violations and all
  of the remaining setup misses' neighbours.
- Run the ECO stage on a clean route for the 11 setup and 6 hold endpoints of sign-off run s1.

Not run on this layout: the schedule check's repair loop, any ECO round, antenna repair after
detailed routing.
