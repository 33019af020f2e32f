Run c83: baaefe9's layout again from an empty build folder
==========================================================

Run c82 (``runs/c82_fresh_reroute.rst``) held copies of c81's stages up to the detailed route and
was in its route stage when its build machine was replaced; its build folder went with it, so no
stage of baaefe9's RTL is kept. c83 is ``make handoff``, ``make handoff-views`` and ``make signoff
RECORD=1``, all at ``THREADS=8``, in a fresh clone of 079e8a7 (baaefe9's RTL; the flow of 511e9aa
and 9ee5bcb from the route stage on) with an empty build folder, started at 15:08.

Stages
------

Each stage's time is the wall-clock time that make recorded (``build/bsd/STAGE/time.txt``)::

   synth 64 s, scan 5 s, floorplan 13 s, pdn 13 s, gplace 43 s, place 1,761 s, cts 206 s,
   groute 4,171 s, antenna 200 s, droute 4,529 s, route 5,099 s

Nothing else ran beside it but a mutant draw on four cores (``runs/m6_control_106.rst``), so the
stages took less time than c81's. Every figure so far equals c81's: 57,609 cells after synthesis
(the synthesis log's count), 115,038 instances, 622,635 um2 of cells and 47.1% after placement,
setup +0.005 ns at ss after the tree, global route overflow 19, 26 and 23, setup at ss -1.785 ns
(total -293.649) on the first global route, -0.267 ns after the repair and 0.000 ns after the
second, hold +0.077 ns at ff, and 129 and 54 slew misses after the two repairs. The flow repeats
itself at a pinned thread count, so c83 is expected to repeat c81's detailed route (0 violations in
22 rounds) and c82's route-stage round 1.

Detailed route
--------------

The detailed route converged to 0 violations in 22 rounds (67,153, 38,606, 36,881, 11,978, 5,660,
3,515, 2,417, 1,875, 1,381, 918, 543, 269, 180, 97, 31, 15, 15, 15, 1, 1, 1, 0) in 4,529 s. c81's
read 60,192, 38,606, 36,873 and 11,974 in its first four rounds and the same counts from the fifth
on; c81's was started again from the antenna stage's database after its first attempt was lost.

Route stage
-----------

The route stage (18:14 to 19:36, 5,099 s) found 229 antenna nets on the detailed route. Its first
round's reroute stopped at once with DRT-1231 on ``u_corr.sum_es[10]$_DFFE_PN0P_/RESET_B``, and the
stage started again in a fresh session with that pin's nets cleared (511e9aa). The rounds, each one
call of 24 iterations (9ee5bcb):

- round 1 (440 diodes, as c81's): 6,622, 1,739, 1,322, 798, 625, 596, 531, 474, 458, 349, 179, 155,
  136, 135, 135, 117, 114, 142, 108, 49, 2, 2, 0 violations, exactly probe p38's; 16 antenna nets
  left; sign-off's routing check passed (6 items);
- round 2: 3,041, 1,074, 1,006, 685, 621, 510, 447, 421, 407, 368, 268, 166, 166, 95, 57, 31, 12,
  12, 1, 1, 1, 0; 12 antenna nets left; routing check passed.

The stage's layout is round 2's: 0 router violations, 12 nets over the antenna rule. The ECO started
at 19:36; probe p39 (``runs/p39_eco_passes.rst``) ran its three timing passes on the detailed route
beforehand and read setup at ss -0.365, -0.178, -0.033 and -0.010 ns on sign-off's extraction.

ECO
---

The ECO started at 19:36 on the route stage's layout. Sign-off's extraction of it read setup -0.3738 ns
at ss (total -13.150), hold +0.0734 ns. Each timing pass's reroute stopped first with DRT-1231 on the
same pin and ran again in a fresh session, then ended with 0 violations and sign-off's routing check
passing:

.. list-table::
   :header-rows: 1

   * - pass
     - cells changed, nets routed again
     - repair's estimate of setup (ns)
     - sign-off: worst setup, worst hold, total setup (ns)
   * - 1, kept
     - 32, 96
     - -0.041
     - -0.2035, +0.0735, -0.2710
   * - 2, kept
     - 13, 46
     - +0.110
     - -0.0471, +0.0735, -0.0666
   * - 3, kept
     - 4, 17
     - +0.006
     - -0.0175, +0.0735, -0.0331

The antenna session that follows (``flow/eco_antenna.tcl``, 12 antenna nets) ended at 20:12 with
signal 11 inside ``repair_antennas`` (``RepairAntennas::setDiodeLoc``, in ``dbInst::getBBox``), and
the crash ended the stage and the run. 40d1285 makes the Makefile pass the best timing pass's layout
on when that session fails, as the slew stage does for its own antenna session. The ECO's passes had
been made with committed files, so that fallback was applied by hand in c83's folder (its lines of the
recipe, with the crash's exit status 139), which wrote the line "antenna round stopped (exit 139 ...)"
into ``eco.rpt`` and copied ``pass3.odb`` to the stage's database; ``make`` then went on to the slew
stage at 20:24 with the ECO's input hash unchanged. The ECO's layout is pass 3's: setup -0.0175 ns at
ss, 12 antenna nets.

The slew stage was running at 20:55, when the run was stopped with its session. The build machine
was then replaced and c83's build folder went with it, so its slew stage's result is unknown and
none of its stages is kept. Run c84 (``runs/c84_layout.rst``) builds the same RTL again.
