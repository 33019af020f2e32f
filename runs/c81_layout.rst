Run c81: a layout of baaefe9 from an empty build folder
=======================================================

baaefe9 makes no commit in the ring slice while its reset asserts; the crossing proofs (``make
prove-crossings``) failed on the committed set without it. The netlist differs from c80's (259f8e8)
by that gate and whatever synthesis makes of it. Run c81 is ``make handoff``, ``make handoff-views``
and ``make signoff RECORD=1``, all at ``THREADS=8``, in a fresh clone of baaefe9 with an empty build
folder, started at 21:31, beside c80's detailed route at eight threads and a bench helper's draws on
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

Not run or not read
-------------------

The detailed route started at 00:32, beside c80's detailed route and route stage; its rounds 0 and 1
ended with 67,153 and 38,606 violations (c80: 66,450 and 40,065), and it was running at 01:34, when
this record was last written; every later stage, the hand-off views, sign-off and the own checks were still to
come. A stopped run is taken up by ``/var/cache/bsd-c81/run.sh`` in
the same clone at baaefe9: make keeps every finished stage and runs the detailed route again from the
antenna stage's database.
