Sign-off s16: the first finished layout of baaefe9's RTL
========================================================

``make signoff`` of 59acf0a, in a clean checkout with an empty build folder at the default eight
threads, was run on two machines other than the build machine. Both ended ``SIGNOFF FAIL``. The
figures below are those that its sign-off printed on both; the layout, the stage logs and
``report.json`` are not kept here. 59acf0a's flow is 3d8b27b's (later commits change documents and
records only), so every stage up to the ECO is c84's (``runs/c84_layout.rst``), which repeated
c81's and c83's figure for figure. Run c85 (below) builds the same commit again on the build machine.

Failed items
------------

Each stands in ``signoff/pending`` with these figures. None was listed there at 59acf0a, which is
why the verdict was FAIL and not OPEN.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - ``antenna:nets``
     - 4 nets over the rule, all on met3: ``net2486`` at ``_67199_/A`` (ratio 467.49), ``net2487``
       at ``_67197_/D`` (675.62), ``net2494`` at ``_67951_/A1`` (2,498.05) and one more that the
       summary did not name
     - 400
   * - ``electrical:slew/func/ss_100C_1v60``
     - 726 pins over, worst ``ANTENNA_2066/DIODE`` and ``ANTENNA_2067/DIODE`` at 1.445 ns
     - 0.75 ns
   * - ``electrical:slew/func/tt_025C_1v80``
     - 45 pins over, worst the same two diode pins at 0.9903 ns
     - 0.75 ns
   * - ``electrical:slew/shift/ss_100C_1v60``
     - 726 pins over, worst the same two diode pins at 1.445 ns
     - 0.75 ns
   * - one more electrical item
     - not named by the summary ("1 more items fail"); taken to be ``slew/shift/tt_025C_1v80``,
       since the shift mode's count at ss equals the functional mode's
     - 0.75 ns
   * - ``slack:setup/func/ss_100C_1v60``
     - -0.008964 ns, ``u_peak.best_second[0]`` to ``u_detect.product_operand[15]``; 2 of 16,784
       endpoints miss, -0.01615 ns in all
     - 0

What the figures say
--------------------

The slew counts are those of the ECO's layout on c84 (727 pins at ss, 45 at tt, 0 at ff, read by the
slew stage's own sign-off run), less one. Most likely, then, the slew stage's edit was refused as on c84 (two new pins at ff), and
the long-net stage, which took c78's slew pins at ss from 315 to 50 and its antenna nets from 73 to
11 in its first round, kept no edit that moved them; neither was read. Setup went from the ECO's
-0.0175 ns to -0.008964 ns on the same start point, ``u_peak.best_second[0]``, whose net crosses the
die on about 2,900 um of met1 (``runs/p39_eco_passes.rst``). Which stages kept an edit, and why the
long-net rounds kept none, is not known without the stage logs; c85's logs will tell.

Run c85
-------

``make signoff RECORD=1 THREADS=8`` of 59acf0a in a fresh clone with an empty build folder, pinned
to cores 0 to 7, started at 02:05. Its stage times and figures are added here as it goes.

c85's global route repeated c84's figures (overflow 19; setup at ss -1.785 ns, total -293.649 ns) in
3,873 s, and its antenna stage (221 s) c81's (914 nets to 2, 6,192 diodes, overflow 26). Read on the
antenna stage's database (``build/bsd/antenna/bsd.odb``):

- ``ANTENNA_2066`` and ``ANTENNA_2067``, s16's worst slew pins, are 2 of the 16 diodes on
  ``net3615``, from the buf_12 repeater ``wire3657`` to one load, ``_97500_/A0``, 777 um away; its
  global-route guides run 2,725 um.
- ``net2486``, ``net2487`` and ``net2494``, three of s16's four antenna nets, are repeater nets
  across ``u_peak``'s comparators, from ``wire2528``, ``wire2529`` (buf_12) and ``wire2536`` (buf_8)
  to 6, 6 and 8 loads over 665, 657 and 608 um, with 1,373, 1,669 and 1,062 um of guides; the gates
  over the rule are or4_1 and a222oi_1 inputs.

On c85's detailed route (``build/bsd/droute/bsd.odb``, 4,304 s, 0 violations), ``net3615`` is routed
on 930 um of met1, 623 of met2, 34 of met3 and 378 of met4 (1,965 um for pins 777 um apart), and the
three antenna nets on 410 to 574 um of met3 each.

c85's route stage (5,323 s) repeated c84's: round 1 to 0 router violations with 16 antenna nets and
sign-off's routing check passing (6 items), round 2 to 0 violations with 12 antenna nets, routing
check passing. The ECO started at 06:33.

c85's ECO (2,147 s) repeated c84's on sign-off's extraction: route -0.3738 ns (total -13.150, hold
+0.0734), passes 1 to 3 kept at -0.2035, -0.0471 and -0.0175 ns (total -0.0331, hold +0.0735), each
with the routing check passing; the antenna session crashed (exit 139) and pass 3's layout went on,
as on c84. The slew stage started at 07:01.

c85's slew stage repeated c84's: sign-off on the ECO's layout -0.0175 ns, 727 / 45 / 0 slew pins at
ss / tt / ff; on the edit +0.1323 ns, 498 / 2 / 2; the edit not kept; the antenna rounds found 12
nets on the ECO's layout. So s16's path through the slew stage is c84's. c85 was stopped when this
record was written, in the slew stage's antenna rounds; its long-net stage, which would show why no
later edit moved the slew pins, did not run.
