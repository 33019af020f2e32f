Runs c44 to c46: clock-pin slew at tt
=====================================

Sign-off s5 (run r12) failed its clock check on 308 of 8,179 register clock pins over the 150 ps
limit at tt, worst 243.8 ps on ``u_fft_memory.bank1.write_data0[30]``. We measured the cause on
r12's routed database with sign-off's own tt extraction, changed the clock stage, and compared the
two scripts at the clock stage on run r13's placement (main at a1f3107). The change is kept on
branch ``cts-probe`` (60d59a3) and is not in main: it costs setup at global route (below), and
main's next full run from the clock stage decides whether it goes in.

Cause
-----

Every pin over the limit was traced to the cell that drives its net and on up to the domain root.
The 308 pins hang below twenty leaf drivers (r12, routed, tt, sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - leaf driver
     - cell
     - pins over
     - load (pF)
     - half-perimeter / routed (um)
     - slew in / worst pin (ns)
   * - ``clock_leaf_acc_loop_1`` to ``_15``
     - ``clkinv_8``
     - 234
     - 0.067 to 0.112
     - 113 to 257 / 200 to 441
     - 0.523 / 0.202
   * - ``clock_leaf_tap_6_south_3``
     - ``clkbuf_16``
     - 17
     - 0.198
     - 772 / 974
     - 0.276 / 0.244
   * - ``clock_leaf_tap_4_south_1``
     - ``clkbuf_16``
     - 20
     - 0.142
     - 679 / 709
     - 0.238 / 0.165
   * - ``clock_leaf_tap_2_south_1``
     - ``clkinv_8``
     - 16
     - 0.155
     - 647 / 770
     - 0.096 / 0.185
   * - ``clock_leaf_tap_5_channel_3``
     - ``clkinv_8``
     - 15
     - 0.143
     - 548 / 642
     - 0.268 / 0.182
   * - ``clock_leaf_tap_2_north_1``
     - ``clkinv_8``
     - 6
     - 0.130
     - 647 / 758
     - 0.082 / 0.156

Three quarters of the misses are the whole ``acc_loop`` group. Its root ``clock_acc_loop`` is a
``clkbuf_16`` that drove all fifteen ``clkinv_8`` leaves itself::

   stage            master     fanout  load_pF  hpwl  routed  in_slew  out_slew
   clock_acc_loop   clkbuf_16      15   0.4813   562    1024    0.117     0.523

A ``clkinv_8`` input is 0.0202 pF against 0.0074 pF for a ``clkbuf_16``, so the fifteen leaf
inputs alone are 0.30 pF, and ``clkbuf_16`` gives about 1 ns of transition per pF at tt. With
0.52 ns at their inputs, leaves that drive only 0.07 to 0.11 pF still gave 0.16 to 0.20 ns. The
other 74 pins are sparse registers in the strips and in tap 5 of the channel, where one leaf of
16 to 20 registers spans 550 to 770 um.

The working banks' port roots on the express line are not behind any of the 308 pins. These
``clkbuf_8`` roots drive 0.16 to 0.24 pF over 620 to 720 um (half-perimeter) at 0.29 to 0.43 ns,
and their capture registers stay at or under 0.129 ns. What they do
reach is the macro clock pins, five of which are over 150 ps in r12 (``u_fft_memory.bank1``
``clk0`` at 0.232 ns, the others 0.156 to 0.186 ns). The clock check counts register pins without
the macros, so these are outside its 8,179.

Change
------

Two changes in ``flow/cts.tcl``:

- A scheduled group with more registers than one tap part (16 registers a leaf times 8 leaves on
  an inverted segment) gets a ``clkbuf_16`` for each part between its root and its leaves. For
  ``acc_loop`` that is two buffers, and its root now drives 0.07 pF instead of 0.51 pF.
- A leaf's registers span at most 300 um, so sparse leaves are cut by span as well as by count. A
  tap part is then halved again while its leaves outnumber the eight or ten that one root carries.
  Without that second rule (run c45) tap 5 in the channel had thirteen ``clkinv_8`` leaves on one
  root, which drove 0.46 pF at 0.49 ns, and 31 pins stayed over the limit.

Results at the clock stage
--------------------------

Each run is ``flow/cts.tcl`` alone on a copy of r13's placement with four threads, read on its
database with placement parasitics. c44 is the unchanged script and gives exactly the
``cts.rpt`` of r13's own clock stage. Clock-pin slew is read at tt as sign-off does, the larger of
rise and fall at every register clock pin without the macros. The schedule figures come from
``scripts/check_schedule.tcl`` on the same databases (ss, 5% OCV).

.. list-table::
   :header-rows: 1

   * - figure
     - c44 (unchanged)
     - c45 (groups and span)
     - c46 (and tap parts)
   * - register clock pins over 150 ps at tt
     - 289 of 8,180
     - 31
     - 0
   * - worst register clock pin at tt
     - 0.193 ns
     - 0.164 ns
     - 0.140 ns
   * - pins over 120 ps / 100 ps
     - 446 / 2,054
     - 217 / 1,853
     - 154 / 1,793
   * - macro clock pins over 150 ps
     - 6 (0.153 to 0.195 ns)
     - 6
     - 6 (unchanged)
   * - domain roots, leaf drivers
     - 94, 451
     - 94, 489 and 2 group buffers
     - 95, 489 and 2 group buffers
   * - ``clk_core`` flops at ss
     - 3.132 to 3.545 ns
     - not run
     - 3.210 to 3.620 ns
   * - ``ram_clock`` worst from target
     - 0.152 ns (fail)
     - not run
     - 0.142 ns
   * - ``acc_loop`` worst from target, spread
     - 0.027 ns, 0.041
     - not run
     - 0.083 ns, 0.084
   * - ``peak_loop`` worst from target
     - 0.018 ns
     - not run
     - 0.013 ns
   * - capture registers from their macro pin
     - 0.039 ns
     - not run
     - 0.039 ns
   * - setup at ss / hold at ff after repair
     - -0.062 / +0.051 ns
     - -0.054 / +0.051 ns
     - -0.054 / +0.051 ns

The worst pins left in c46 are below the second ``acc_loop`` buffer and tap 5::

   driver                      master    fanout  load_pF  hpwl  in_slew  worst_pin
   clock_leaf_acc_loop_2_8     clkinv_8      14   0.0851   211    0.310    0.140
   clock_leaf_tap_5_channel0_8 clkinv_8      15   0.0750   299    0.336    0.134

The latest flop is 0.075 ns later in c46, on the gate copy
``u_fft_control.engine_gate.gate_5_8``. That is not the tree below it. A trace of the balancing
shows its ``clkbuf_1`` delay cell put the domain at 3.443 ns (mean) at the end of the first
balancing, and the legalization before the second took it to 3.599 ns. The second balancing only
corrects the domains that it gives a cell, so nothing took it out. The ``clkbuf_1`` sits 560 um
from the start of ``clock_trunk_3_1``, whose output slew is 0.40 ns at ss, and its output comes
0.44 ns after the stage's. In c44 ``gate_5_0`` ends over the ceiling in the same way (3.545 ns
against 3.479 ns, also behind a ``clkbuf_1`` on ``clock_trunk_3_1``), which was not traced.

The groups are aimed at the latest leaf tap's mean plus their offset, while the schedule check
measures from the mean of all unscheduled flops. At the clock stage the two bases differ by
0.068 ns (3.405 against 3.337 ns in c44), so a group that meets its goal in the flow lies 0.068 ns
late against the check.

Global route
------------

The clock stage of c46 went on through ``flow/groute.tcl`` (four threads, about 70 minutes).
The baseline is r13's own global-route stage, which read the same clock-stage database as c44.
Clock-pin slew and the schedule were read in a session of our own that routes the stage's
database globally again. That route is not exactly the stage's last (overflow 31 against the stage's
34 for r13, 13 against 9 for c46).

.. list-table::
   :header-rows: 1

   * - figure at global route
     - r13 (unchanged)
     - c46
   * - register clock pins over 150 ps at tt
     - 336, worst 0.205 ns
     - 31, worst 0.151 ns
   * - pins over 120 ps / 100 ps
     - 1,206 / 5,357
     - 903 / 5,021
   * - macro clock pins over 150 ps
     - 6 (0.158 to 0.209 ns)
     - 6 (0.158 to 0.210 ns)
   * - ``clk_core`` flops at ss
     - 3.413 to 3.845 ns
     - 3.402 to 3.774 ns
   * - ``ram_clock`` / ``acc_loop`` / ``peak_loop`` worst from target
     - 0.226 (fail) / 0.067 / 0.057 ns
     - 0.217 (fail) / 0.066 / 0.106 ns
   * - overflow: first route, after balancing, after the second repair
     - 0, 31, 34
     - 11, 13, 9
   * - slew misses after the first and the second repair
     - 146, 118
     - 76, 74
   * - setup at ss / hold at ff after the second repair
     - -0.059 / +0.090 ns
     - -0.222 / +0.075 ns

The 31 pins left over the limit lie below ``clock_leaf_acc_loop_2_7`` (0.151 ns, fed 0.308 ns by
the second ``acc_loop`` buffer) and ``clock_leaf_tap_5_channel0_1`` (0.151 ns, fed 0.325 ns by its
root with eight ``clkinv_8`` leaves). Both kinds of stage are at the edge of the limit, so fewer
leaves under each group buffer and each inverted tap root are the next step if sign-off still
finds pins over.

The setup loss is in the balancing, not in the trees that changed. The worst path of c46 runs from
``u_tw0.phasor[17]`` to ``u_search.sum_plus[15]``, with its launch clock at 3.754 ns through the
gate copy ``gate_6_5`` and its capture clock at 3.448 ns through tap 7 (late arrivals at ss). In
r13's route the same registers are clocked at 3.504 and 3.682 ns. The global-route stage's
balancing gave ``gate_6_5`` one ``clkbuf_1`` where it needed 0.125 ns and took it from 3.516 to
3.783 ns, past its goal of 3.641 ns, and left tap 7 in the channel 0.118 ns short of the same goal.

Not checked
-----------

- The change was not routed in detail or signed off, so the routed slew at tt against r12's
  308 pins is not known. The unchanged tree's worst pin reads 0.193 ns at the clock stage and
  0.205 ns at global route on r13, where sign-off read 0.244 ns on r12's routed layout. c46 leaves
  31 pins at 0.151 ns on the global route, so some pins are likely to stay over after detailed
  routing and extraction.
- The macro clock pins below the working banks' port roots were measured, not changed.
- The balancing fault on gate copies and the 0.068 ns between the flow's and the check's base
  were found, not fixed.
- Hold at ff on the ``acc_loop`` paths and the scan chains through it was read only as each
  stage's worst figure.

The balancing that cost c46 its setup at global route was changed in runs c47 to c52 on the same
branch (``runs/c47_clock_balancing.rst``).
