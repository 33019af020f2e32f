Runs c73 to c76 and probes p29 to p33: the long-nets stage's receivers placed and routed
========================================================================================

Sign-off s12 (run c71) left antenna (73 nets) and electrical (300 pins over the 0.75 ns slew limit at
ss) open, and the long-nets stage's edit (receiver buffers at the gates over the antenna rule, larger
drivers on slow nets) had been refused three times by sign-off's routing check (c68, c70, c72). This
session ran that stage again on c71's slew layout (the same input as c68 to c72) in clones whose
build folders hold c71's stages up to the slew stage, each run ``make signoff RECORD=1 THREADS=8``
from the long-nets stage. Probes ran on four threads in a scratch clone.

Run c73: receivers clear of clock wires
---------------------------------------

The short of c68 and c72 lay where a receiver's pin met ``clock_leaf_tap_6_south_1_net``'s met1
wire, which runs along y = 85.85 um from x = 3,945.65 to 3,972.79 um through the middle of a row in
the south strip: the receiver ``antenna_receiver_127031`` (a ``buf_16``) was legalized under it and
its input net's via pad lay on the wire, while the router counted 0 violations. The stage now moves
each new or changed cell whose outline within its rails meets a clock net's li1 or met1 shape (or
comes within 0.14 um of one) to the nearest free run of sites that no such shape crosses
(``clear_of_clock_wires``, ce0f033): 7 of 91 cells moved, by 1.4 to 16.5 um (Manhattan), and one
diode by 0.5 um.

c73 (ce0f033): 73 receivers, 3 diodes, 18 larger drivers, 167 nets routed again to 0 violations,
and sign-off's routing check passed on the first try (6 of 6 items), for the first time with this
edit. Sign-off's judgement of the edit against the slew layout:

.. list-table::
   :header-rows: 1

   * - figure
     - slew layout (before)
     - c73's edit
   * - setup at ss (ns)
     - +0.1003
     - -0.0042
   * - hold at ff (ns)
     - +0.0547
     - +0.0563
   * - slew pins over at ss, tt, ff
     - 315, 0, 0
     - 384, 101, 11
   * - clock pins over 150 ps at tt
     - 33
     - 34 (worst 153.5 ps, as before)
   * - antenna nets
     - 73
     - 22

The edit was refused (slack worse, slew counts up). Causes read in its reports and layout:

- The worst pins at tt were the receivers' inputs on ``u_fft_memory.bank1``'s write-data nets
  (``antenna_receiver_157034/A`` 1.76 ns) and their ``clkbuf_8`` drivers' outputs. Those nets had
  been routed 900 um (``net616``: 606 um of met2, 154 of met1, 147 of met3); routed again they ran
  3,500 um (2,025 of met4, 1,353 of met3). The stage had moved their long met2 runs up to met4, as
  the slew stage does.
- The setup path ended at ``u_fly0.carry_im[10]``'s D, the one gate over the rule with short slack
  (0.109 ns), which the stage gave a diode.
- 22 antenna nets: the four clock nets, receivers over the rule on nets routed again at greater
  length, and three slow repeater nets (``net4051``, ``net4126``, ``net4181``) whose drivers the
  stage had sized up and so routed again.

Probes p29 to p32
-----------------

- p29 covered every met3 to met5 wire of the trunk's rule with an obstruction grown by the rule's
  spacing less the layer's, and routed four nets again: 201 violations in the first round, 98 after
  three (signal wires that sign-off accepts lie at the layer's spacing from those wires); stopped.
- p30 put a ``diode_2`` beside each of the five clock gate pins over the rule and let the router
  join them with every clock wire held: 0 violations, but sign-off's routing check found each diode
  open. The router does not join a new pin to a held net.
- p31 read the slow nets' diodes on c71's final layout. OpenROAD's ``check_antennas -net`` with a
  net's diodes disconnected read no violation on ``net4181``, ``net4111``, ``net4246``,
  ``net4146`` and ``net4156``, where with them ``net4146`` and ``net4156`` are over the rule: the
  check on a net whose wire still reaches disconnected pins is false, and is not used. With
  ``-verbose`` on the intact net, ``net4181``'s met4 piece reads 6,624 against 9,381 with its 39
  diodes, so a receiver is needed before they can go.
- p32 routed the four clock nets again, not held, each with guides made from its own wire's gcells
  and the diode's box: 0 violations, no open, but one met1 spacing and eight met3 and met4 minimum
  area misses on the clock nets in sign-off's routing check, and 3 of the 4 clock nets still over the
  rule. Not taken further.

Run c74: slow nets lose their diodes
------------------------------------

371dac0 added, from c73's findings: no diode on a gate with under 0.3 ns of slack (left instead);
only long met1 runs moved up (met3), met2 runs left; clock pins over at tt reported but left to the
leaves stage's judgement; and the slow nets that carry diodes (16 at the input) lose them, each gate
that would be over half the rule without them taking a receiver sized from ``check_antennas
-verbose`` (250 diodes off, 9 more receivers). c74: 82 receivers, 2 diodes, 18 larger drivers, 182
nets routed again to 0 violations; sign-off's routing check then found ``net641`` 0.23 um from
``clock_trunk_0_4_net``'s 0.6 um met3 wire at the same place as in c68, and ``net628`` likewise
beside ``clock_trunk_4_2_net``. The retry on the global router's guides routed ``net641`` to the
same place, and the edit was refused.

The router reads a held wire of the trunk's rule at the layer's default width: 0.23 um from the real
edge is 0.38 um from the edge of a 0.3 um wire on the same centre line. Sign-off's own note says
that it holds such nets to the LEF's spacing. Probe p33 ran the retry again on c74's edit with the
trunk's met3 shapes within 10 um of each miss covered by obstructions of their own extent (5
obstructions): 31 violations, then 16, then 0 in the third round (the obstructions over the held
wires are not counted against them), and the routing check passed. Sign-off on p33's layout: setup
-0.034 ns, hold +0.056 ns, slew pins 290, 54, 15 at ss, tt, ff, clock pins 33, antenna 35 nets. The
write-data nets of bank 1 still ran 3,700 um (``net616``: 1,217 of met2, 1,229 of met3, 910 of met4)
with their met2 runs left on met2, and u_fly0's carry repeaters were longer (``wire5080``'s load
46.8 to 56.8 fF): the incremental global route itself, not the move up, takes them the long way,
reading the channels that their own wires filled as full.

Run c76: nets routed again in their own wire's gcells
-----------------------------------------------------

ec58da5 gives each net routed again that had a wire its old wire's gcells as guides (a segment's
gcells on its layer, a via's on both), with boxes on li1 to met2 from each pin to the nearest of
them and met1 to met4 where they meet; the new nets keep the global router's guides. The retry covers
the clock wires at a miss with obstructions (5c0d5ca). In a trial up to the route: 100 nets in their
old gcells, 82 new nets.

Run c76 (8f303fe) routed the edit in twelve rounds (4,316, 653, 527, 107, 99, 99, 5, 5, 1, 1, 1
violations, then 0), and sign-off's routing check passed on the first try. Sign-off's judgement:

.. list-table::
   :header-rows: 1

   * - figure
     - slew layout (before)
     - c76's long-nets edit
   * - setup at ss (ns)
     - +0.1003
     - +0.1000
   * - hold at ff (ns)
     - +0.0547
     - +0.0547
   * - slew pins over at ss, tt, ff
     - 315, 0, 0
     - 75, 0, 0
   * - clock pins over 150 ps at tt
     - 33
     - 33
   * - antenna nets
     - 73
     - 9

The edit was kept: 82 receivers, 2 diodes, 18 larger drivers, 250 diodes taken off 14 slow nets, 8
cells moved clear of clock wires, 182 nets routed again (100 in their old wires' gcells). The leaves
stage then moved 10 sinks (clock pins 33 to 0, setup +0.1000, hold +0.0548), the insertion stage's
phase 1 routed the trunk branch in its box (schedule misses 663 to 1, as in c71) and phase 2 grew
``u_fft_memory.bank1``'s port-0 root and swapped a trim cell (1 to 0; setup +0.0927 ns, hold
+0.0601 ns, slew pins at ss 75 to 59). Then the final stage, the hand-off views, sign-off s13 and
the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - c71 (s12)
     - c76 (s13)
   * - setup at ss (ns)
     - +0.095
     - +0.093
   * - hold at ff, tt (ns)
     - +0.060, +0.138
     - +0.060, +0.138
   * - slew pins over at ss, tt, ff
     - 300, 0, 0 (worst 1.075 ns)
     - 59, 0, 0 (worst ``wire4148/A`` 0.947 ns)
   * - antenna nets
     - 73
     - 9
   * - clock pins over 150 ps at tt
     - 0 (143.4 ps)
     - 0 (143.4 ps)
   * - clk_core sinks at ss (ns), skew
     - 3.156 to 3.491, 0.335
     - 3.156 to 3.497, 0.341
   * - ram_clock, acc_loop, peak_loop off target; captures (ns)
     - 0.108, 0.107, 0.016; 0.072
     - 0.108, 0.107, 0.017; 0.071
   * - IR drop (VDD), power
     - 1.590%, 140.0 mW
     - 1.591%, 140.0 mW
   * - hold buffers
     - 31 cells, 0.04%
     - 31 cells, 314 um2 of 712,590, 0.04%

s13: ``SIGNOFF FAIL``, 27 passed; failed: ``rebuilt`` (the views then committed were c71's; c76's
are committed with this record and ``signoff run --only rebuilt`` passes on them, 3 of 3); open:
antenna (9 nets) and electrical (59 pins at ss). Routing, DRC, LVS, rtl, slack, clocks, IR, power,
gate-level simulation and the bench pass. Every own check passes: scan shift (10 chains, 8,160
flops), four-state, hold area, the schedule, floorplan and utilization (48.5%) and the views.

The nine antenna nets: the four clock nets (five gate pins, met3, 447 to 918 against 400);
``net5031`` at ``u_fly0.carry_im[10]``'s D (met3 1,055), left since its gate has 0.109 ns of slack;
``net4181``, whose ``buf_6`` receiver was sized for the driver's diffusion while the met3 piece held
only the diodes that the edit took off (1,711 against 400); ``net4031``, whose receiver is already
the largest (``buf_16``, 588); and the buffer inputs ``wire2691/A`` and ``wire2728/A`` (met3, 610
and 749), whose nets were routed again when their drivers grew.

Probe p34: a second round
-------------------------

The long-nets stage of 8f303fe ran again on c76's long-nets layout, judged against c76's figures
for it: 3 receivers, 3 diodes (``net2650``, ``net2687``, ``net4031``), 3 larger drivers and 62
diodes taken off two more slow nets (``net3609``: 24, ``net3986``: 38), 10 nets routed again to 0
violations, the routing check passing. Sign-off: setup +0.1000 ns, hold +0.0547 ns, slew pins at
ss 75 to 40, antenna nets 9 to 7; the edit would be kept. The flow does not yet run a second round.

Run c75 (5c0d5ca, the obstruction retry without the old wires' gcells) was stopped during its edit's
route, since p33 had shown on the same edit that its figures would be refused.

What was not done
-----------------

The four clock nets over the antenna rule have no repair (p30, p32). The stage runs one round (p34
shows what a second would give). The receivers of slow nets are sized for the driver's diffusion
wherever the verbose report shows diffusion in the piece, which the diodes about to be taken off
can give (``net4181``). Repeaters in the middle of the long nets' own routes were not tried.
