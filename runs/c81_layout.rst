Run c81: a layout of baaefe9 from an empty build folder
=======================================================

baaefe9 makes no commit in the ring slice while its reset asserts; the crossing proofs (``make
prove-crossings``) failed on the committed set without it. The netlist differs from c80's (259f8e8)
by that gate and whatever synthesis makes of it. Run c81 is ``make handoff``, ``make handoff-views``
and ``make signoff RECORD=1``, all at ``THREADS=8``, in a fresh clone of baaefe9 with an empty build
folder, started at 21:31, beside c80's detailed route at eight threads and mutant draws on
five cores.

Stages
------

Each stage's time is the wall-clock time that make recorded (``build/bsd/STAGE/time.txt``); c80's
detailed route (eight threads), mutant draws and the bench and proofs ran beside them::

   synth 117 s, scan 6 s, floorplan 19 s, pdn 16 s, gplace 197 s, place 3,067 s, cts 432 s,
   groute 6,999 s, antenna 541 s

.. list-table::
   :header-rows: 1

   * - figure
     - c81
     - c80 (259f8e8)
   * - cells after synthesis (the synthesis log's count)
     - 57,609
     - 57,608
   * - instances after placement, cell area, utilization
     - 115,038, 622,635 um2, 47.1%
     - 115,096, 47.1%
   * - setup at ss after the clock tree (placement parasitics)
     - +0.005 ns
     - -0.205 ns
   * - global route overflow: first route, after repair, after the second repair
     - 19, 26, 23
     - 20, 28, 31
   * - setup at ss on the global route: before repair, after repair, after the second repair
     - -1.785 ns (total -293.6), -0.267 ns, 0.000 ns (total 0)
     - -2.120 ns (total -357.9), -0.497 ns, -0.042 ns
   * - hold at ff after the second repair
     - +0.077 ns
     - +0.097 ns
   * - slew misses on the route after the first and second repair
     - 129 (and 1 capacitance miss), 54
     - 107, 73
   * - antenna nets on the global route, before and after the antenna stage; diodes; overflow after it
     - 914, 2; 6,192; 26
     - 884, 3; 6,097; 32

Sign-off's checks of the synthesized netlist and the placed database, each ``signoff run
signoff/bsd.toml --only CHECKS -D stage=place -j 4`` in the run's folder while the global route ran:
``structure`` 6 of 6 and ``crossings`` 8 of 8 pass (the synchronized ring reset now enters the
commit's enable as data, inside ``clk_ring``); ``size`` 2 of 2, ``equiv`` 6 of 6 and ``rtl`` 7 of 7
pass, with 57,361 synthesized cells as sign-off counts them and 140 of 25,182 compare points resting
on 20,000 random cycles rather than a proof. ``gatesim`` (``-j 6``) passes 24 of 24 in 921 s.

Detailed route
--------------

The first detailed route was lost with the machine after two rounds. It was started again from the
antenna stage's database at 02:18 the next day, in a fresh clone at 20e3e4e (its synthesis ran again,
since design.json's list of bench runs had changed, and wrote a netlist equal byte for byte to the
first, so make kept every later stage), with c80's route stage at four threads and bench runs
beside it. It converged to 0 violations in 22 rounds (60,192, 38,606, 36,873, 11,974, 5,660, 3,515,
2,417, 1,875, 1,381, 918, 543, 269, 180, 97, 31, 15, 15, 15, 1, 1, 1, 0) in 8,263 s, against c80's 43
rounds.

Sign-off's timing and extraction of that database (``signoff run signoff/bsd.toml --only slack -D
stage=droute -j 2 --out build/signoff_droute``, 389 s) read setup -0.365 ns at ss in mode func on
57 of 16,784 endpoints (total -12.67 ns) and hold +0.071 ns. The worst paths run from
``u_peak.best_second[0]`` (``peak_loop``) to ``u_detect.later_magnitude``, through three ``buf_16``
repeaters of 250 fF each that take 2.2 ns; the ECO and the slew stage are to take that up.
``scripts/check_sram_slew.tcl`` on the same database with that extraction at ss read the 176 SRAM
address and mask pins at 0.074 ns at worst (``u_fft_memory.bank1.macro/wmask0[2]``), none over
0.10 ns.

The route stage started at 04:43 and found 229 nets over the antenna rule on the detailed route
(c80: 173). Its first antenna round took the diodes off 11 clock nets, wrote 6 clock wires back and
placed 440 diodes (15 cells moved); the reroute stopped at once on a pin without access point
(``u_corr.sum_es[10]``'s RESET_B), whose instance's five nets lost their wires, and then stood at
11,490, 6,607, 6,190, 5,666, 5,493, 5,464, 5,399, 5,342, 5,326 and 5,217 violations after ten
iterations (met1 shorts 2,337, met3 shorts 1,768, met2 shorts 710 after the sixth), against c80's 908
after six. It was stopped at 05:27, since 14 more iterations of four minutes would at best have ended
where c80's did (32 violations, the round refused and the detailed route's layout passed on).
aa31eda stops such a reroute after eight iterations when over 1,000 violations remain, in the route
stage and in the ECO's antenna round, and the route stage started again with it.
Started again at 05:27 with it, the route stage repeated the round's figures exactly up to the eighth
iteration, stopped the reroute there (``detailed route of antenna round 1 stopped: 5326 violations
after 8 iterations, over 1000: not converging``) and passed the detailed route's layout on with its
229 antenna nets (2,902 s).

ECO
---

The ECO started at 06:18. Sign-off's extraction of the route stage's layout read::

   ss  setup worst   -0.365 ns  total    -12.669 ns      ss  hold  +0.355 ns
   tt  setup         +3.080 ns                            tt  hold  +0.160 ns
   ff  setup         +3.454 ns                            ff  hold  +0.071 ns
   shift mode setup at ss +8.839 ns

Pass 1 sized or moved 31 cells on the worst paths (estimate -0.033 ns) and routed 93 nets again, and
the router stood at 143 violations from its first iteration to its last (met1 shorts 64 and spacing
29, met2 31, met3 19), all among signal nets, most within 200 um of (500, 200) um, where the cells of
the worst path ``u_peak.best_second[0]`` to ``u_detect.later_magnitude`` lie (``_63901_`` to
``_63996_``). The pass was not applied, so passes 2 and 3 did not run and the ECO's timing repair
gained nothing. Every reroute so far has also stopped once on ``u_corr.sum_es[10]``'s RESET_B, a pin
without access point, and gone on after that cell's five nets lost their wires.

The ECO's antenna round, on the same layout, repeated the route stage's round figure for figure and
stopped after eight iterations at 5,326 violations, so the ECO passed the route stage's layout on
(4,743 s for the stage). The slew stage started at 07:37.

Slew stage, and the cause
-------------------------

The slew stage started again at 08:02 (the stop at landing had ended it). Sign-off on the ECO's
layout read 721 pins over the slew limit at ss and 64 at tt; the edit sized 11 cells, isolated 7
loads, shortened 4 delay cells, quickened 3 and moved 120 long nets up to met3 and met4. Its reroute
stopped on the same pin at 80% of iteration 0 with 5,827 violations, went on after the five nets
were cleared, and then read 13,586, 8,118, 7,703, 6,035 ... 5,830 and 5,827 from the twelfth
iteration to the twenty-fourth, so the edit was refused (``detailed route of the edit: 5827
violations``).

The three stuck counts are each the count at which the first attempt stopped (route stage 4,868,
ECO pass 1 143, slew edit 5,827). Probe p38 (``runs/c82_fresh_reroute.rst``) routed the route
stage's round again in a fresh session after the same clearing: 6,622, 1,739, 1,322 and 798
violations after iterations 0 to 3, the in-session retry's 11,490, 6,607, 6,190 and 5,666 less
4,868 each. The router keeps its design from a stopped attempt within one session, and those
violations never leave its count. So the ECO's pass 1 and the slew edit most likely routed clean and
were refused for violations that were not there, and the route stage's round stood near 458, not
5,326, after eight iterations. c81 was stopped at 09:00 in the slew stage's antenna session, and
511e9aa's flow, which starts a stage again in a fresh session after DRT-1231, goes on from c81's
detailed route as run c82.

Not run or not read
-------------------

The long-nets, leaves, insertion, gate-diode and finish stages, the hand-off views, sign-off and the
own checks of c81 did not run; c82 takes the layout up from the detailed route.
