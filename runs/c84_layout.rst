Run c84: baaefe9's layout with the slew stage's trunk rule
=========================================================

Run c83 (``runs/c83_layout.rst``) was lost with its build machine in its slew stage, so no stage of
baaefe9's RTL is kept. c84 is ``make handoff``, ``make handoff-views`` and ``make signoff
RECORD=1``, all at ``THREADS=8`` and pinned to eight cores, in a fresh clone of 5c0edc0 with an empty
build folder, started at 22:32; 3d8b27b (the slew stage leaves trunk-fed delay cells out of its
schedule swaps, ``runs/p39_eco_passes.rst``) was pulled into the clone during its placement stage,
before make reached the slew stage. The flow repeats itself at a pinned thread count (c83 repeated
c81 up to the global route), so every stage up to the ECO is expected to repeat c83's.

Stages
------

Each stage's time is the wall-clock time that make recorded (``build/bsd/STAGE/time.txt``)::

   synth 57 s, scan 4 s, floorplan 9 s, pdn 6 s, gplace 32 s, place 1,565 s, cts 226 s,
   groute 4,345 s, antenna 185 s, droute 3,655 s, route 4,669 s, eco 2,014 s

A CI dry run of 3d8b27b ran beside it on three other cores during placement. Every figure so far
equals c83's: 115,038 instances, 622,635 um2 of cells and 47.1% after placement, setup +0.005 ns at
ss after the tree, and on the global route setup at ss -1.785 ns (total -293.649), -0.267 ns after
the repair and 0.000 ns after the second, hold +0.077 ns at ff. The detailed route converged to 0 violations in 22 rounds with c83's counts
(67,153, 38,606, 36,881, 11,978 ... 1, 1, 1, 0). The route stage's two antenna rounds repeated
c83's too: round 1 to 0 router violations with 16 antenna nets, sign-off's routing check passing (6
items); round 2 to 0 violations with 12 antenna nets. Sign-off's extraction of the route stage's
layout read setup -0.3738 ns at ss (total -13.150), hold +0.0734 ns.

ECO
---

The ECO's passes repeated c83's on sign-off's extraction (worst setup at ss, worst hold, total setup)::

   route    -0.3738  +0.0734  -13.1500
   pass 1   -0.2035  +0.0735   -0.2710   kept
   pass 2   -0.0471  +0.0735   -0.0666   kept
   pass 3   -0.0175  +0.0735   -0.0331   kept

The antenna session crashed as on c83 (exit 139, signal 11), and this time the Makefile's recipe
(40d1285) wrote "antenna round stopped (exit 139 and see eco.log): the best timing pass's layout goes
on" into ``eco.rpt`` and passed pass 3's layout on, with nothing done by hand. The ECO's layout has 0
router violations and 12 antenna nets. The slew stage started at 03:15.

Slew stage
----------

Sign-off's extraction of the ECO's layout read 727 pins over the slew limit at ss, 45 at tt and 0
at ff. With 3d8b27b's rule the clock schedule part swapped three delay cells for shorter ones and
quickened none (``clock_tap_6_channel1``, which p39's edit had quickened through a trunk-fed cell,
now reads "no delay cell to shorten"). The edit sized 12 drivers, isolated 8 loads behind a buf_4,
left 12, routed 63 nets again and moved 101 long nets up (57,476 um of met1 and 30,715 um of met2
to met3 and met4). Its reroute went 7,140, 2,066, 1,845, 296 ... 2, 2, 0 violations, and sign-off's
routing check passed (6 items). Sign-off's extraction of the edit::

   sign-off on bsd.odb (setup, hold, total setup ns; slew pins over at ss, tt, ff; clock pins over): -0.0175 0.0735 -0.0331 727 45 0 0
   sign-off on edit.odb (setup, hold, total setup ns; slew pins over at ss, tt, ff; clock pins over): 0.1323 0.0732 0.0000 498 2 2 0
   the edit is not kept (slack kept, no fewer pins over, or more on one count)

So the trunk rule did what p39 asked of it: setup at ss went from -0.0175 to +0.1323 ns with no
negative total, the first layout of baaefe9's RTL with setup met on sign-off's extraction, and the
pins over the slew limit fell at ss and tt. The stage refused the edit because two pins at ff went
over where none had been: ``_67816_/Y`` and the input of ``slew_repeater_56751``, 1.093 ns at ff
and 4.325 ns at ss. ``_67816_`` is the a222oi_1 that drives ``_18963_`` (0.766 ns at ss before the
edit), one of the eight nets isolated behind a buf_4 "beside its 1 loads"; the edge at its output
grew more than fivefold. Read on ``slew/edit.odb`` (a session on four cores): the driver sits at
(3484.04, 606.56) um, the new buffer at (3484.50, 617.44) and the load, ``_67817_/B`` (nand2_4), at
(3483.58, 612.00), all within 11 um, yet the global router's incremental route gave ``_18963_``, now
from the driver to the buffer, 24 guides with 559 um of guide length, and the buffer's own net
``slew_net_56709`` 11 guides with 104 um. The isolation did not lengthen the path; the router took
both short nets round the crowded area east of x 3,470 um. The 0.766 ns edge at ss that made the
stage isolate the load was most likely such a detour too, since an a222oi_1 driving 5 um of wire
gives a far smaller edge. The next fix is to route the short nets of an isolation (and the other
short nets that the edit touches) within their pins' box, as ``clock_leaf_guides`` does for clock
nets, or to leave isolation out where the load lies within a few rows of the driver. Neither has been
tried. The edit's layout is not kept, so the stage goes on from the ECO's layout (setup -0.0175 ns).

The stage's antenna rounds on the ECO's layout (12 antenna nets) were running when this record was
written. The long-net, leaf, insertion, gate-diode and finish stages, the hand-off views, sign-off
and the own checks have not run on c84.
