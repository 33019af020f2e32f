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
