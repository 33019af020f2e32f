Runs c68 to c72 and probes p23 to p28: receiver buffers on long nets, the trunk branch routed again
====================================================================================================

Sign-off s10 on c67's layout left two classes open, antenna (73 nets) and electrical (315 pins over
the 0.75 ns slew limit at ss), and the schedule check failed on 663 sinks. This session read the
cause of each on c67's final layout and sign-off s10's reports, and added two stages after the slew
stage: the long-nets stage (``flow/long_nets.tcl``, before the leaves stage) and the clock
insertion stage (``flow/insertion.tcl``, after it). Probes ran in scratch folders on four to six
threads; runs c68 and c69 are ``make signoff RECORD=1 THREADS=8``.

What the antenna report shows
-----------------------------

Sign-off's antenna check runs ``check_antennas`` on the final layout. Its 90 violated entries on 73
nets are all partial side-area ratios: 40 on met4, 36 on met3, 8 on met2, 6 on met1. The kit's rule
for met1 to met4 allows 400 with no diffusion joined and rises with the diffusion area joined to the
piece (2,774 with one ``diode_2``, 3,669 with a ``buf_12``'s output). Side area is the run's length
times the layer's thickness: met3 and met4 are 0.8 um thick, met1 and met2 0.35, so a run that the
slew stage moved up to met3 or met4 has 2.3 times the side area. The typical entry is a long
repeater net of the east cluster: ``net3806`` runs from the ``buf_12`` ``wire3848`` at x = 3,393 um,
just west of ``u_fft_memory.bank1``, to a ``mux2_1``'s A1 at x = 4,148 um just east of it, 755 um
apart on the same row; it is routed 1,751 um (753 of met4, 702 of met3) down round the macro by the
south strip, and its met4 ratio over the 0.126 um2 gate is 9,613 against 3,669. The probe p22's
diodes add about 174 each (four a gate took it to 4,365), so a diode cannot mend such a net; 42 of
the 73 nets are of this kind (the limit above 400, the driver in the piece). The others have the
limit at 400 (the piece joined to the gate before the driver), among them 4 clock nets (5 gate pins, met3,
ratios 447 to 918).

Of the 315 pins over the slew limit at ss, 263 are the diodes of the ECO's antenna round on the same
long nets (``net4181``: 39 pins over, ``net4111``: 38); every other is on a long repeater net or a
few gates.

Probe p23: slack at those gates
-------------------------------

On c67's final layout with s10's ss extraction, every gate pin over the antenna rule on a signal net
has 3.8 to 10.7 ns of setup slack, but ``u_fly0.carry_im[10]``'s D (0.110 ns); the far ends of the
long nets with pins over the slew limit have 3.5 to 6.5 ns. A buffer in front of such a gate costs
far less than the slack.

The long-nets stage and run c68
-------------------------------

A gate over the rule on a signal net gets a buffer beside it, of the smallest size whose input gate
brings the ratio under half of what the driver alone allows (or of 400): the long wire then ends at a
``buf_4`` to ``buf_16`` input of 0.25 to 1.49 um2 and the gate sits on a short net. Where the gate has
under 0.3 ns of setup slack, or is itself a buffer's input, it gets a diode joined on li1 and met1
instead, when one is enough. Buffers (``buf_12``, ``clkbuf_8``, ``buf_6``) that drive a net with a pin
over the slew limit at ss take the next size up. Clock nets are left. The edit is legalized with
every other cell locked, its nets routed again (long runs moved up as in the slew stage), and
kept only when sign-off's routing check passes, the antenna nets fall and no other figure worsens.

Run c68 (c42bbe7, c67's build from the slew stage) made 73 receiver buffers, 3 diodes and 18 larger
drivers; 167 nets were routed again, 95 of them with long runs moved up. The detailed router ended
at 0 violations; sign-off's routing check then found ``net641`` too close to the wide met3 wire of
``clock_trunk_0_4_net`` at three places and ``net618`` shorting ``clock_leaf_tap_6_south_1_net`` on
met1. The retry of ``routing_check_mended`` routed those two nets again with the two clock nets not
held, and the check then found both clock nets open. The edit was refused and the slew stage's
layout went on; c68's leaves stage repeated c67's (clock pins over 33 to 0), and c68 was stopped in
its sign-off, whose layout was c67's. The stage now retries with every clock wire held and the
layer of the miss taken from the signal net's guides in that gcell (``mend_near_clocks``, b11cf3d):
run c70 below.

Probe p24: the latest clk_core sinks
------------------------------------

On c67's final layout with s10's ss extraction, the latest sinks (``u_derot``'s partial registers,
3.574 ns) sit below ``clock_tap_4_channel0`` (3.137 ns at its output, a 0.320 ns edge), behind a
``clkdlybuf4s25_1`` and two ``clkbuf_2`` delay cells fed by the trunk buffer ``clock_trunk_3_1``
(1.593 ns, a 0.420 ns edge at its output). That branch's net, ``clock_trunk_3_1_net``, reads 0.173
pF in s10's extraction against 0.120 pF in s9's (c64), and its route is 1,127 um (88 of met1, 123 of
met2, 527 of met3, 389 of met4) against 661 um (53, 65, 543, 0) in c64's final layout. Every other
clock net kept its route between the two layouts. The slew stage of c65 had swapped
``clock_delay_1154973``, which this branch feeds, for a ``buf_12`` to speed up the engine gate's
domain, and so routed the branch again with the global router's guides.

Probe p25: the branch routed within its pins' box
-------------------------------------------------

On c67's leaves layout (the layout of s10), ``clock_trunk_3_1_net`` alone was routed again within its
pins' box on met3 and met4 (586.5 by 48.3 um) with every other clock wire held: 0 violations, the
routing check passing. Sign-off's figures: setup +0.1003 ns as before, hold +0.0548 to +0.0607 ns,
slew pins 315, 0, 0 and clock pins 0 as before. On the new ss extraction the schedule's misses went
from 663 to 1 and the unscheduled ``clk_core`` mean from 3.305 to 3.286 ns; the one left is
``u_fft_memory.bank1``'s port 0 clock pin, 2.663 ns against its group's target of 2.486.

Probe p26: that port's clock
----------------------------

Timed in place on p25's layout: the port's root (a ``clkbuf_8`` on ``clock_trunk_0_3_net``, boxed in
by its neighbours, 0.9 um free on its right) as a ``clkbuf_16`` would give 2.419 ns, but cannot grow
in its place; the ``clkinv_1`` beside the macro pin at the end of its 1,483 um net gives 2.628 ns as
a ``clkinv_2``, 2.608 as a ``clkinv_4`` and 2.599 as a ``clkinv_8``.

The clock insertion stage
-------------------------

Phase 1 does what p25 did, for each trunk net that feeds a signal buffer. Phase 2 then times, for
each domain over 3.46 ns or more than 0.11 ns off its group's target, the delay cells of its chain
that the trunk does not feed, its root as a larger buffer in its own place (only where the larger
cell fits and the trunk's wire still ends in the input pin), and a port's cell beside its macro pin
in larger sizes, and routes the changed clock nets within their pins' box. Each phase is kept only
when the routing check passes, the schedule's misses fall and sign-off's figures keep.

Probe p27 ran phase 2's first version on p25's layout: ``clock_trim_55062`` from ``clkbuf_2`` to
``buf_6`` (``clock_tap_4_channel0``, 3.412 to 3.487 ns, timed 3.380 to 3.455) and the port's
``clkinv_1`` to ``clkinv_8`` (timed 2.599 ns), the changed clock nets routed within their pins' box:
0 violations, the routing check passing, setup +0.0952 ns, but one miss still, and the edit was
refused. Probe p28 read why on p27's layout: the port's macro pin came at 2.703 ns, later than before,
and the unscheduled mean rose from 3.286 to 3.307 ns; the larger inverter's input on the 1,483 um net
and the net's new route cost more than the inverter gave.

Probe p27b ran the version now committed (2430036) on p25's layout: the port's root grows to a
``clkbuf_16`` in its place, four signal cells pushed along its row (their nets and the root's output
net routed again, the trunk's wire kept), with the same trim swap: 0 violations, the routing check
passing; sign-off's figures setup +0.0950 ns, hold +0.0601 ns, slew pins at ss 315 to 300 (the port's
clock net's 15 pins no longer over), 0 at tt and ff, clock pins 0; schedule misses 1 to 0, the
unscheduled mean 3.309 ns. The edit was kept.

Run c69
-------

Run c69 ran ``make signoff RECORD=1`` at cae99d4 in c68's build, from the insertion stage: phase 1 as
p25 (kept), phase 2 in its first version as p27 (refused), then the final stage, the hand-off views,
sign-off s11 and the own checks. s11: ``SIGNOFF FAIL``, 27 passed; failed: ``rebuilt`` (the views
committed were c67's); open: antenna (73 nets), electrical (315 pins at ss, worst ``wire4148/A``
1.075 ns). Setup +0.100 ns at ss, hold +0.061 ns at ff and +0.139 ns at tt, clock pins 143.4 ps at
most, IR drop 1.591%, power 140.0 mW. Own checks: scan shift, four-state, hold area (31 cells,
0.04%), floorplan and views pass; the schedule check failed on one sink: ``u_fft_memory.bank1``'s
clk0 at 2.663 ns, 0.177 from ram_clock's target of 2.486 (``clk_core`` sinks 3.124 to 3.490 ns,
spread 0.366).

Run c71
-------

Run c71 ran ``make signoff RECORD=1`` at 2430036 in a copy of c68's build (the same stages up to the
leaves stage), from the insertion stage: phase 1 as p25 and phase 2 as p27b, both kept, then the
final stage, the hand-off views, sign-off s12 and the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - c67 (s10)
     - c71 (s12)
   * - setup at ss (ns)
     - +0.100
     - +0.095
   * - hold at ff, tt (ns)
     - +0.055, +0.113
     - +0.060, +0.138
   * - slew pins over at ss, tt, ff
     - 315, 0, 0
     - 300, 0, 0
   * - clock pins over 150 ps at tt
     - 0 (143.4 ps)
     - 0 (143.4 ps)
   * - antenna nets
     - 73
     - 73
   * - clk_core sinks at ss (ns)
     - 3.123 to 3.599
     - 3.156 to 3.491
   * - ram_clock, acc_loop, peak_loop off target (ns)
     - 0.158, 0.114, 0.063
     - within 0.108, 0.107, 0.016
   * - schedule check
     - FAIL (663)
     - pass
   * - IR drop, power
     - 1.591%, 140 mW
     - 1.590%, 140.0 mW

s12: ``SIGNOFF FAIL``, 27 passed; failed: ``rebuilt`` (the views then committed were c67's; c71's
are committed with this record); open: antenna and electrical. Every own check passes: scan shift,
four-state, hold area (31 cells, 314 um2 of 711,788, 0.04%), the schedule, floorplan and views.

Run c70: the long-nets stage with the held retry
------------------------------------------------

Run c70 took the long-nets stage of b11cf3d, whose retry keeps every clock wire held and takes the
layer of the miss from the signal net's guides in that gcell, on the same input (its judge of the
input taken from c68). The same edit routed to the same three met3 spacing misses and the met1 short;
the retry routed ``net641`` again (``net618``'s short lies in the gcell of its own new pin, which the
retry leaves) and the detailed router stopped with DRT-0229 (``genGuides_split split_indices is
empty on met4``) on the guides so cut. The edit was refused. The stage went back to c42bbe7's
retry (2430036); no layout with the receiver buffers has reached sign-off.

Run c72: the long-nets stage without the two nets
------------------------------------------------

Run c72 took c42bbe7's long-nets stage on the same input with ``net641`` and ``net618`` left out
(its judge of the input taken from c68): 71 receivers, 3 diodes and 18 larger drivers, 163 nets routed again to 0
violations, and sign-off's routing check found ``net616`` shorting the same clock leaf,
``clock_leaf_tap_6_south_1_net``, on met1 at (3,966.1, 85.9) um, two um from where ``net618`` had.
The retry with that leaf not held left it open, and the edit was refused. The leaf's met1 wire runs
where the legalizer put the receiver buffers of ``u_fft_memory.bank1``'s write-data registers in the
south strip; whichever of those nets takes the spot meets it. The receivers need placing clear of the
clock wires' met1 before they are legalized, or the nets whose receivers land on one left out.

What was not done
-----------------

The four clock nets over the antenna rule have no repair: a diode that the router joins needs the
clock net not held, and every such round so far left clock nets open (c67's antenna round, c68's
retry). The long repeater nets keep their detour round ``u_fft_memory.bank1``; splitting them at the
middle of their own route (rather than the straight line, which falls on the macro) was not tried.
The slew stage still routes a trunk net again when it swaps a trunk-fed delay cell; the insertion
stage mends that afterwards.
