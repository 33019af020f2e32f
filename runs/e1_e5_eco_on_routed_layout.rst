ECO runs e1 to e5: timing repair on the routed layout, and clock wires that the reroute broke
============================================================================================

Until this set of runs no ECO had reached a sign-off run: its setup repair stopped with RSZ-0074
in r5, r8, r10 and r12, and its result was refused for other reasons. Runs e1 to e5 ran
``flow/eco.tcl`` on run r12's routed database (``route/bsd.odb``) with sign-off s5's own
extraction, so every run starts from setup -0.430 ns at ss on 55 endpoints (TNS -11.84), hold
+0.077 ns at ff. The antenna rounds of the ECO were switched off (antenna limit 0) except in e2,
since r12's layout carries 227 antenna nets from the route stage of its time. Each result was then
read by ``signoff run --only slack,electrical,routing -D stage=eco`` in a folder of its own.

RSZ-0074 (e1)
-------------

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_63355_/Y' and net '_15958_'
   at grid (562350, 169050): found route to 1 pins, expected 2

``repair_timing`` sets its parasitics source to the detailed route whenever the design is routed,
and then builds every candidate buffer tree from the global route. Net ``_15958_`` has three pins
in two routing cells (the driver and one load share a cell), and the tree reaches one load. We
tried, each once on the same layout:

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - as in main (a1f3107)
     - RSZ-0074 after the first move; estimate -0.450 ns, TNS -13.09
   * - incremental global route opened before the parasitics are read
     - the same
   * - a fresh global route of the whole design first
     - the same, on the same net
   * - ``est::set_parasitics_src placement`` before or after opening the route
     - the same (``repair_timing`` sets the source again)
   * - no incremental global route
     - crash (SIGSEGV in ``GlobalRouter::getPinGridPositions``)
   * - ``-skip_buffering``
     - RSZ-0074 on ``_15975_``; -0.301 ns
   * - each stopping net made dont_touch and the repair started again
     - 40 attempts, 39 of them on ``_15975_``; -0.334 ns
   * - ``-sequence sizeup,swap`` (sizing and pin swaps only)
     - no stop; +0.037 ns, 39 cells resized, 17 pins swapped

Sizing and pin swaps build no tree, so the ECO's setup repair is now limited to them, with a
0.1 ns margin for the nets whose cells it resizes, which it times on their global route.

The reroute broke the clock trunk (e2)
--------------------------------------

e2 is that repair in the whole ECO (margin 0.1 ns): estimate +0.114 ns, 37 cells resized, 93 nets
rerouted, one DRT-1231 retry on ``u_detect.root[8]`` (6 nets cleared), 0 router violations. Sign-off
then read::

   setup/func/ss_100C_1v60: -0.307 ns, 3 of 16771 endpoints, TNS -0.726
   hold/func/ff_n40C_1v95:  -0.040 ns, 11 endpoints, u_zc.reference_angle0[6] to
                            u_fft_control.reference_angle_0[6]
   hold/func/tt_025C_1v80:  -0.025 ns, 2 endpoints
   sta.tsv: 11 nets unannotated, clock_root_net and ten clock_trunk nets

The hold misses were no timing effect. On the first path the launching flop's clock arrived at
0.970 ns against 1.217 before, because ``clock_trunk_0_3`` drove 59 fF in place of 304 fF:
eleven trunk nets had lost the connection between their RC network and some of their loads. The
detailed router had ripped up and rerouted parts of the trunk next to the resized cells. The same
holds for the route stage's antenna round. Sign-off's routing check on the database left by a
probe of that round on run r10 (``route/bsd_round1.odb``, made in the session before) reads::

   FAIL  routing      5 of 6 items passed, 174 s
         fail opens: 1 of 65377 signal nets open: clock_trunk_4_2_net (clock_delay_294817/A on
         li1 at 3946.070 673.390 um does not reach clock_trim_434996/A)

In its DEF the met3 segment from x = 3,946.11 to 3,973.71 um is gone.

The router leaves a net alone when its wire is FIXED. ``flow/wires.tcl`` now re-encodes every
clock net's wire as FIXED before a reroute on a routed layout (route stage and ECO) and as ROUTED
after it. On r12's routed layout (909 clock nets with wires) the DEF written after the round trip
equals the original byte for byte. The antenna repair cannot be kept off a net (a dont_touch net
stops it with ODB-0373), so the diodes that it places on clock nets are removed again before the
reroute: 8 of 470 on r12's detailed route.

e3 (b182f12, clock wires held)::

   setup -0.107 ns at ss, 8 endpoints, TNS -0.357;  hold +0.077 ns at ff
   slew at ss 1,122 pins (s5: 1,133);  unannotated nets 1
   FAIL  routing: clock_leaf_tap_0_channel1_6_net (u_detect.metric_closed$_DFF_PN0_/CLK does not
         reach clock_leaf_tap_0_channel1_6/Y)

The DRT-1231 retry in ``reroute`` (``flow/config.tcl``) clears every net of the failing
instance, and ``u_detect.root[8]``'s clock pin is on that leaf net, so the leaf net lost its wire
and its new route missed a sink. The router counts no open, so it reported 0 violations.

e4 (2d78e01): the retry in ``reroute_holding_clocks`` (``flow/wires.tcl``) clears the clock net
only when the failing pin is on it, and the ECO keeps a layout only when sign-off's routing check
passes on it::

   detailed route stopped on u_detect.root\[8\]$_DFFE_PN0P_/RESET_B without access point;
   wires of 5 nets of u_detect.root\[8\]$_DFFE_PN0P_ removed
   detailed route of the ECO: 0 violations;  routing check: PASS
   setup -0.107 ns at ss, 8 endpoints, TNS -0.357 (worst u_peak.best_first[1] to
   u_detect.product_operand[15]);  hold +0.077 ns at ff;  unannotated nets 0
   slew 1,122 pins at ss, 126 at tt, 13 at ff

Second timing pass (e5)
-----------------------

e4's repair expected +0.114 ns and sign-off read -0.107 ns: the resized cells' nets are timed on
their global route until the layout is extracted again. The ECO now makes a second pass from
sign-off's extraction of the first pass's layout.

e5 (two passes)::

   SLACK BEFORE PASS 2 (sign-off's extraction of pass 1)
   ss  setup worst   -0.107 ns  total     -0.357 ns
   SLACK AFTER REPAIR (flow's estimate for the nets that the repair changed)
   ss  setup worst    0.103 ns  total      0.000 ns
   resized cells set free for legalization: 1
   cells: 0 new, 1 moved or resized, nets rerouted: 3
   detailed route of the ECO: 0 violations;  routing check: PASS

   sign-off: setup -0.022 ns at ss, 2 endpoints, TNS -0.029 (u_peak.best_first[1] to
   u_detect.product_operand[15]);  hold +0.077 ns at ff;  slew 1,118 pins at ss

The second pass resized one cell, since its estimate again dropped the routed detour of the net that
it changed. The ECO now makes up to three passes and stops as soon as sign-off's extraction shows no
setup miss at ss. Each pass costs about 20 minutes (extraction 2 minutes, reroute 10, routing
check 4).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - setup at ss (ns, endpoints, TNS)
     - hold at ff (ns)
     - routing check
     - slew pins at ss
   * - r12 routed, no ECO (s5)
     - -0.430, 55, -11.84
     - +0.077
     - pass
     - 1,133
   * - e2 (sizing, reroute as before)
     - -0.307, 3, -0.73
     - -0.040 (clock trunk open)
     - not run (11 trunk nets unannotated)
     - 1,121
   * - e3 (clock wires FIXED)
     - -0.107, 8, -0.36
     - +0.077
     - fail (1 clock leaf open)
     - 1,122
   * - e4 (retry keeps clock nets, routing gate)
     - -0.107, 8, -0.36
     - +0.077
     - pass
     - 1,122
   * - e5 (second pass)
     - -0.022, 2, -0.03
     - +0.077
     - pass
     - 1,118

Not checked: the ECO's antenna rounds with clock wires held (r12's 227 antenna nets would have
made a reroute of over an hour; e2's round on them stood at 12,344 violations after three
iterations and was stopped), and DRC and LVS of the ECO results. In e3 and e4 sign-off's slack
check passed 47 of its 48 items, every hold item among them; the one miss is setup in the
functional mode at ss. The slew misses are not touched by the ECO.
