Layout flow
===========

The flow is plain OpenROAD and Yosys Tcl, one script a stage in ``flow/``, driven by the
``Makefile``. Each stage reads the database of the stage before it and writes its own under
``build/bsd/STAGE/``, and make runs a stage again only when the content of its inputs changes
(``scripts/stage_hash``). ``make signoff`` builds every stage, the hand-off views, runs ``signoff
run signoff/bsd.toml`` on the final layout and then the project's own checks. Run records are in
``runs/``.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - work
   * - ``synth``, ``scan``
     - Yosys with ``read_slang``, then scan flops and ten chains stitched by location
   * - ``floorplan``, ``pdn``
     - die, macros, pins and fences from the specification's Floorplan section, and the supply grid
   * - ``gplace``, ``place``
     - global placement, repair and legal placement
   * - ``cts``
     - the repeated clock trunk with ribs and one domain for each macro port's clock pin and its
       capture registers, balanced to the skew schedule (``doc/skew_schedule.rst``)
   * - ``groute``, ``antenna``
     - global route with two timing repairs, then diodes on the global route
   * - ``droute``, ``route``
     - detailed route, then antenna rounds on the routed layout
   * - ``eco``
     - timing passes and an antenna round on sign-off's own extraction
   * - ``slew``, ``longnets``
     - pins that sign-off finds over the slew limits, and gates over the antenna rule
   * - ``leaves``, ``insertion``
     - register clock pins over the clock-pin slew limit, and clock domains over the insertion limit or
       off their group's target
   * - ``gatediodes``, ``finish``
     - gate pins that one diode covers, then fill, GDS and netlists

Every stage that edits the routed layout keeps its edit only when sign-off's routing check passes
on it and sign-off's own figures are no worse. The routing gate reads only the routing items of
sign-off's report (``scripts/routing_items.py``), so a pending row of another check does not refuse a
clean layout. The shared steps of those stages (the placement-miss
count, the reading of sign-off's SPEF, the cell snapshot and locked legalization of an edit, and
the sign-off call) are in ``flow/edits.tcl``, which ``make test-edits`` tests on a one-inverter
case that it writes.

Clock tree
----------

The tree is a repeated trunk with ribs (``runs/c10_clock_repeated_trunk.rst``): on r2's placement
the farthest sink moved from 4.82 to 4.16 ns at ss and no register clock pin stayed over 150 ps at
tt. A buffer stands between a large group's root and each part of its leaves, and leaves are bounded
to 300 um (``runs/c47_clock_balancing.rst``). The earlier designs (c4 to c9, c10 to c22, c23 to c43)
and the global route's detour of the trunk (``runs/g1_clock_global_route.rst``) are recorded.

Route stage
-----------

The route stage runs antenna rounds on the detailed route and keeps a round's layout only when
sign-off's routing check passes on it. Clock wires are written back and their rules restored after a
round, since r13's rounds had left clock nets open. A retry for up to 100 leftover violations takes
the round's diodes near them out, puts the nets that lose one back as they were and routes the
other named nets again (``clear_violating_nets`` in ``flow/wires.tcl``). On c53's detailed route the
round stopped at 11 violations among eight nets in a crowd of ``a222oi_1`` cells, and with the nets
put back the router stopped with DRT-0206, so the route stage passes the detailed route's own layout
on and the ECO's antenna round does the repair. Each reroute is one ``detailed_route`` of 24
iterations: split into eight and a second call of 16, c82's first round went from 458 to 608
violations, since the second call starts the router's iteration schedule again, where p38's single
call on the same layout reached 0.

Pins without access points
--------------------------

The router stops with DRT-1231 when a net that it routes again meets a pin without an access point
(on c81's layout ``u_corr.sum_es[10]``'s ``RESET_B``, in every reroute). A second
``detailed_route`` in the same session keeps the router's design from the stopped attempt, whose
violations then stay in the count for good: probe p38 routed c81's route-stage antenna round in a
fresh session after the same clearing and read 6,622 and 1,739 violations after iterations 0 and 1,
exactly the in-session retry's 11,490 and 6,607 less the stopped attempt's 4,868
(``runs/c82_fresh_reroute.rst``). So a reroute that stops so starts its stage's script again in a
fresh session, with the pin added to ``BSD_ACCESS_PINS``, and each reroute of that session first
removes the wires of the pin's instance's signal nets and of the pin's own net
(``restart_stage_for`` in ``flow/wires.tcl``). The stage's work before the reroute is repeated.

ECO
---

The ECO reads sign-off's own extraction, only sizes cells and swaps pins (every other move built its
buffer tree from the global route and stopped with RSZ-0074), and makes each of its three timing
passes in a session of its own. A pass is kept only when sign-off's routing check passes and its
slack check reads better slack (``scripts/slack_figures.py``). Cells on clock nets are held
``dont_touch`` through the repair, a cell with swapped pins counts as changed, and the antenna round
runs in a session of its own on the best layout. In c56 setup went from -0.498 ns on the route to
-0.047 and -0.027 ns after passes 1 and 2, the third pass (-0.053 ns) was not kept, and the antenna
round took 204 nets to 21.
When that antenna session fails, the Makefile writes so into ``eco.rpt`` and passes the best timing
pass's layout on, as the slew stage does with its own: on c83, ``repair_antennas`` stopped with signal
11 on the third pass's layout (12 antenna nets), which had ended the stage. On c83 the passes took
setup at ss from -0.374 to -0.204, -0.047 and -0.0175 ns (``runs/c83_layout.rst``).

Slew stage
----------

The slew stage (``runs/c63_slew_stage.rst``, ``runs/c65_long_nets_up.rst``) mends the pins that
sign-off finds over the slew limits on the ECO's layout (``scripts/slew_figures.py``). Long nets,
nets that it sizes or leaves with over 100 um of met1 and met2 guides, and the nets of paths under
0.05 ns of setup slack keep their global route but have its long met1 and met2 runs moved up to met3
and met4 (``raise_guides`` in ``flow/wires.tcl``), because the global router had put the east
cluster's repeater buses on met1 along the south strip (0.893 ohm/um against met3's 0.157). In c65
that took setup from -0.031 to +0.100 ns and the slew pins at ss from 637 to 315. A domain over the
insertion limit whose delay cell ahead of its root is already the shortest has that cell swapped for
the buffer that puts its latest sink nearest under 3.48 ns. Its antenna rounds place diodes
themselves, since ``repair_antennas`` crashes on this layout (c61 to c64, p7). Where the routing
check finds a signal net too close to a clock trunk's wire, that net is routed again with the trunk
not held.

Short nets of an edit
---------------------

The global router, run incrementally on a routed layout, reads the channels that the layout's own
wires fill as full and can take an edit's short net far round them. The slew, long-nets and insertion
stages therefore give each changed signal net of standard cells whose pins lie within eight gcells
(55 um) each way, and whose guides reach more than two gcells beyond its pins' box, guides of its own:
each pin's gcell on li1 and the box a gcell beyond its pins on met1 to met3
(``flow/short_nets.tcl``). On c84's refused slew edit, ``_18963_`` (driver, repeater and load within
11 um) had 559 um of guides reaching 89.7 um beyond its box; on c85's refused edit 18 nets would have
been boxed; on c87's slew edit three were. The ECO's passes do not yet use it.

Long-nets stage
---------------

The long-nets stage (``flow/long_nets.tcl``, ``runs/c73_long_nets_corridors.rst``,
``runs/c77_gate_diodes.rst``) runs three rounds, each an edit judged by sign-off on the round
before's layout:

- a gate over the antenna rule on a signal net with 0.3 ns of setup slack gets a receiver buffer
  sized so that its input brings the ratio under half the limit;
- a gate that is itself a buffer's input gets a diode where one covers it;
- a slow net that carries diodes loses them, and each of its gates that would then be over half the
  rule takes a receiver sized from ``check_antennas -verbose``;
- buffers driving nets over the slew limit go one size up, logic gates of size 2 at most go to the
  same function twice as strong, and a slow net with one load whose driver has no larger size gets a
  ``buf_12`` at the middle of its own route;
- a slow net with several loads whose driver has no larger size (a flop, a logic gate at its largest
  size, or a buffer under ``buf_6``) gets a ``buf_12`` beside its driver for all its loads.

New and changed cells move clear of the clock wires' li1 and met1 after legalization, since c68 and
c72 had shorted a clock leaf at a receiver's pin. A changed net that had a wire is routed again in
that wire's gcells, since the incremental global route took bank 1's write-data nets round the macro
(900 to 3,700 um, c73 and c74). A signal net that the routing check finds too close to a clock wire
is routed again with every clock wire held and the clock's shapes at the miss covered by obstructions
of their own extent, because the router reads a held wire of the trunk's rule at the layer's default
width (c74, p33). While a few violations are left after the route, the nets that the router's report
names get their guide boxes a gcell wider on met1 to met3 and are routed again, up to twice
(``reroute_widening``): in c85's round 1 the same two met1 shorts among those corridors outlasted the
route and both of its retries in the same guides. Its antenna count comes from ``scripts/antenna_figures.py``. In c78 its three
rounds took the slew pins at ss from 315 to 50, 16 and 15 and the antenna nets from 73 to 11, 8 and 5.

Leaves and insertion stages
---------------------------

A leaf with register clock pins over 145 ps at tt hands up to four of its slowest sinks, each to the
nearest leaf of the same master on the same feeder net that stays under 135 ps within 150 um, and the
changed leaf nets are routed again within their pins' box. In c67 ten sinks moved among nine leaves
and the clock pins over 150 ps at tt went from 33 to 0.

The insertion stage (``flow/insertion.tcl``, ``runs/c68_long_nets_insertion.rst``,
``runs/c89_insertion.rst``) first routes a trunk branch that an earlier edit had routed again within
its pins' box (663 misses to 1 in p25). Its second and third phases, each an edit of its own on the
layout before it, then

- give a macro port's long net from its root to the cell beside the macro pin, where its slew at ss
  is over 0.70 ns, a clkbuf_16 root in the root's own place (cells in the way pushed along the row or
  moved by legalization) or else a repeater beside the root;
- time in place, for each domain over 3.46 ns or more than 0.11 ns off its group's target, each delay
  cell of its chain as each delay cell and buffer and taken out (trunk-fed cells too, the global
  route's clock balance having put 0.25 ns cells ahead of domains that its parasitics read early),
  a trunk-fed root grown in its own place, a clock gate's root taken out where the gate's sinks are
  over the limit, a leaf tap split in two, and a port's pin cell;
- route trunk nets and clock nets over 300 um along their old wires (``flow/path_guides.tcl``), since
  a box over a macro let the router take a port net onto met1 and met2;

and keep what sign-off and the schedule's arithmetic accept.

Gate-diode stage
----------------

Each gate pin over the antenna rule whose ratio one diode covers gets a ``diode_2`` on the nearest
free pair of sites, joined by hand with a met1 wire from the net's own met1 (or a new met1-to-met2
via on its met2) to an li1-to-met1 via on the diode's pin. The wire is drawn only where every metal
and cut of other nets, cells and the supply grid keeps the layer's spacing, because the router does
not join a new pin to a held clock net (p30). In c77 it joined 12 diodes, seven of them on four clock
nets, and sign-off s14 read 0 antenna nets with routing, DRC and LVS passing.

Known limits
------------

- The ECO's setup repair only sizes cells and swaps pins, and its estimate of a changed net reads 0.19
  to 0.33 ns above sign-off's figure (p2, p3), so a pass gains little. Clock nets are held FIXED
  through reroutes, which the router does not honour in every case, and not yet as special nets in a
  session of their own (``signoff/pending``, ``bsd-eco``).
- The router does not join a diode to a held clock net, so the antenna rule's clock nets are mended
  only by the gate-diode stage's hand-drawn wires. ``check_antennas`` on a net whose diodes are
  disconnected while its wire still reaches them reads no violation where there is one (p31), so the
  long-nets stage reads the intact net's ``-verbose`` report. A gate pin that one diode does not cover
  is left.
- A swap of a delay cell that a trunk net feeds routes the trunk again. The slew stage leaves such
  cells out of its schedule swaps (the insertion stage now takes them, routing the trunk net along its
  old wires), since on probe p39 the quickened
  ``clock_delay_274795`` routed ``clock_trunk_4_2_net`` again, a launch clock came 0.254 ns later and
  setup fell to -0.122 ns, so the edit was not kept (``runs/p39_eco_passes.rst``). A domain whose
  only delay cells are trunk-fed is left to the insertion stage. With this rule the slew stage's edit
  met setup on c84 (+0.1323 ns) but was refused for two new pins over the slew limit at ff, on a
  short net that the incremental global route took round the crowded east channel
  (``runs/c84_layout.rst``); s16's figures show no slew edit kept (``runs/s16_clean_checkout.rst``).
  Such nets are now routed within their pins' box (above); with it the same edit was kept on c87
  (``runs/c86_c88_layouts.rst``).
- The clock-tree stage balances every domain up to the latest tap at placement, and the global
  route's clock balance adds delay cells where its parasitics read a domain early; routed, some of
  those domains come out over the 3.50 ns insertion limit. The insertion stage takes such cells out,
  but on c90 69 sinks stay 0.003 to 0.017 ns over, in ``clock_tap_6_south`` (leaves under the south
  edge of ``u_fft_memory.bank1``, 1,386 um from the channel) and two clock gates; a tap nearer those
  leaves belongs in the clock-tree stage (``signoff/pending``, ``bsd-schedule``).
- A cell that the insertion stage moves aside for a larger root has its nets routed again, and the
  gate-diode stage may find no site for a diode they then need (c90: ``net6398``, ratio 597).
- A trunk stage split in two (tried on c90) ended its route with a met2 short against a held leaf
  net that letting the leaf go did not clear, and is not in the flow.
- Most slew and antenna misses come from long nets that the router takes round the crowded east
  channel (r8: 812 of 3,786 nets over 300 um ran more than 1.5 times their half-perimeter). Cutting
  repeated wires at 500 um (r11) raised the global route's overflow from 35 to 2,475 and was dropped.
- Repeated code, as the ``duplicates`` tool lists it: ``flow/insertion.tcl``'s sink list repeats
  ``scripts/check_schedule.tcl``'s; in ``flow/long_nets.tcl`` the walk over a wire's shapes is written
  three times and ``raise_met1_guides`` repeats half of ``raise_guides``; ``flow/slew_antenna.tcl``
  repeats pieces of ``flow/eco_antenna.tcl``, and ``signoff_figures`` in ``flow/wires.tcl`` repeats
  ``judge``. ``flow/wires.tcl`` and ``flow/config.tcl`` (whose ``reroute`` is no longer called) are
  inputs of early stages, so they are to be cleaned with their next change.
