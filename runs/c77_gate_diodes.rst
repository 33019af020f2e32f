Runs c77 and c78: long-nets rounds, repeaters and the gate-diode stage
=====================================================================

Sign-off s13 on run c76 (``runs/c73_long_nets_corridors.rst``) left two checks open: antenna, with
nine nets over the rule (five gate pins on four clock nets, one gate with 0.109 ns of setup slack, two
receivers and two buffer inputs of the long-nets stage), and electrical, with 59 pins over the 0.75 ns
slew limit at ss (34 on two slow nets that still carried the ECO's diodes, 25 on nets with one load
behind a ``buf_16`` or a logic gate across a long wire). This record covers the probes p35 to p37 and
the runs c77 and c78 that took the stage and a new stage after the insertion stage to those misses.
Every figure below is sign-off's (``signoff run --only`` on the layout named), unless a line says
OpenROAD's own check.

Changes
-------

- 44ae824: the long-nets stage runs in rounds, each later round taking the one before's layout and
  the folder of sign-off's figures on it (``roundN.odb``, ``roundN.figures``); a round is kept when
  the routing check passes, the antenna nets or a count of signal pins over the slew limit fall while
  neither rises, and slack holds. A gate over the antenna rule that is a buffer's input takes a diode
  where one covers it (probe p34's second round had put a ``buf_16`` in front of ``net4181``'s
  ``buf_6`` receiver at 1,711 against 400, leaving 570). A slow net with one load whose driver has no
  larger size gets a ``buf_12`` at the middle of its own route: the point of the wire, sampled every
  5 um and outside the macros, where the Manhattan distances to driver and load are most nearly
  equal; both halves are routed in the old wire's gcells.
- 9f6d397: the gate-diode stage (``flow/gate_diodes.tcl``) after the insertion stage. Each gate pin
  over the antenna rule whose ratio one ``diode_2`` covers (under 90% of 2,774) gets a diode on the
  nearest free pair of sites within 20 um, joined by hand: a met1 wire from the net's met1 near the
  gate (or from a new met1-to-met2 via on its vertical met2), at that height or turning once within
  the row, to an li1-to-met1 via on the diode's pin, drawn only where no metal or cut of another net,
  of a cell or of the supply grid comes within the layer's spacing and no cut of the net's own. The
  wire is encoded on a scratch net and appended to the net's wire (``dbWire::append``). The edit is
  judged by sign-off's routing check and slack, electrical, clocks and antenna checks.
- 4e3fffa and b9df33a: three rounds; a logic gate of size 2 at most that drives a slow net takes the
  same function at least twice as strong; larger gates get a repeater.

Probe p35: a second round with repeaters
----------------------------------------

44ae824's stage as round 2 on c76's long-nets layout (c76's edit and its sign-off figures as round
1): 2 receivers and 4 diodes (``net2650``, ``net2687``, ``net4031``, ``net4181``: buffer inputs), 14
repeaters, 3 larger drivers, 62 diodes off ``net3609`` and ``net3986``; 36 nets routed again, 0
violations, routing check passing at once. Sign-off: setup +0.1000 ns, hold +0.0547 ns, slew pins at
ss 75 to 36, none at tt or ff, antenna nets 9 to 9 (the four buffer inputs mended; the inputs of
three repeaters, 664 to 726, and the new receiver on ``net3609``, 1,629, over). Kept. Left slow: the
``o21ai_0`` ``_92352_`` and the ``a22oi_1`` ``_61821_`` on half their wire (0.79 and 0.77 ns), a
net with 16 diodes that became slow in this round, and a ram_clock leaf with 13 diodes that the
leaves stage mends.

Probe p36: diodes joined by hand
--------------------------------

The gate-diode stage on c76's insertion layout, with s13's antenna report in place of the stage's
own sign-off run. First version (met1 anchors, a straight run at the anchor's height): six of seven
clock gate pins joined; ``gate_4_1/CLK`` found no clear run within 40 um, since other nets' pads
sat at its pad's height on both sides. With a turn within the row and met2 anchors, all seven were
joined and OpenROAD's ``check_antennas`` passed the four clock nets, but sign-off's routing check
failed on four cuts: the new met1-to-met2 vias lay on or beside the nets' own vias (``Cut Short``,
``Cut Spacing``). With every cut of the net's own and of others kept at the cut layer's spacing and
every gate pin over the rule taken (not only clock pins): 12 of 12 joined (the clock pins, the four
receiver and buffer inputs, ``u_fly0.carry_im[10]``'s D), routing check 6 of 6 items passing,
antenna 0 nets (the check then fails only because the pending row has nothing left to cover).

Probe p37: logic gates sized up
-------------------------------

4e3fffa's stage as round 2 on c76's long-nets layout: 12 larger drivers, among them the ``nand2_4``
gates of ``u_fft_memory.write_word[4]`` and ``[11]`` to ``nand2_8``, 5 repeaters. Routing check
passing; sign-off: setup +0.1000 ns, slew pins at ss 75 to 38, but 2 at tt (``_66858_/Y``, 0.766
ns; 1.257 at ss): the larger ``nand2_8`` loads its own weak input driver. Refused. b9df33a sizes only
gates of size 2 at most.

Run c77
-------

``make signoff RECORD=1 THREADS=8`` at 44ae824 in a build folder holding c71's stages up to the slew
stage (inputs equal in content), from the long-nets stage; stopped when make reached the final
stage, brought to 9f6d397 (the gate-diode stage; ``flow/long_nets.tcl`` and ``flow/wires.tcl``
unchanged, so make went on from the gate-diode stage), then ``make handoff``, ``make handoff-views``
(the views into the clone's ``handoff/``, as they would be committed), ``signoff/pending`` without
its antenna row (the gate-diode stage's figures showed none left, and sign-off fails a check whose
pending row covers nothing), and ``make signoff RECORD=1``.

.. list-table::
   :header-rows: 1

   * - step
     - kept
     - setup (ns)
     - hold ff (ns)
     - slew pins at ss
     - antenna nets
   * - slew stage's layout (c71)
     - input
     - +0.1003
     - +0.0547
     - 315
     - 73
   * - long-nets round 1 (81 receivers, 3 diodes, 18 drivers, 6 repeaters, 250 diodes off; 192 nets routed again)
     - yes
     - +0.1000
     - +0.0548
     - 58
     - 9
   * - long-nets round 2 (27 nets routed again)
     - yes
     - +0.1000
     - +0.0547
     - 34
     - 9
   * - leaves stage
     - yes
     - +0.1000
     - +0.0548
     - 34
     - not judged
   * - insertion phases 1 and 2 (the port root that mends a ram_clock leaf's 15 pins)
     - yes, yes
     - +0.0927
     - +0.0601
     - 19
     - not judged
   * - gate-diode stage (12 diodes joined by hand, routing check passing at once)
     - yes
     - +0.0777
     - +0.0601
     - 19
     - 0

The gate-diode stage's diode on ``u_fly0.carry_im[10]``'s net took setup from +0.0927 to +0.0777 ns
(the worst path is now that register's), above zero, so the edit was kept.

Sign-off s14: ``SIGNOFF OPEN``, 29 passed, open: electrical (19 pins over the slew limit at ss, none
at tt or ff, worst ``_92437_/A2`` 0.832 ns; 17 on a net that still carries 16 of the ECO's diodes,
0.752 ns). Antenna passes (0 nets) for the first time, and routing, DRC (236 KLayout rules), LVS,
``rtl``, ``rebuilt`` (3 of 3), slack (setup +0.0777 ns at ss, hold +0.0601 ns at ff and +0.1377 at
tt), clocks (143.4 ps, 0 of 8,180 pins over), IR drop (1.591%), power (140.0 mW), gate-level
simulation and the bench pass. Own checks: scan shift, four-state, hold area (31 cells, 314 um2 of
712,915, 0.04%), the schedule (``clk_core`` 3.156 to 3.498 ns, skew 0.341; ram_clock 0.109,
acc_loop 0.102, peak_loop 0.009 off target; captures within 0.071), floorplan and views: all pass.

Run c78
-------

``make handoff``, ``make handoff-views`` and ``make signoff RECORD=1 THREADS=7`` at b9df33a (three
rounds, logic gates of size 2 at most sized up) in a build folder holding c71's stages up to the slew
stage, from the long-nets stage; ``signoff/pending`` without its antenna and electrical rows, since
the gate-diode stage's figures showed neither left. Figures are those of the stages' own sign-off
runs (``signoff run --only``) as the stage logs printed them:

- long-nets round 1: 81 receivers, 3 diodes, 25 larger drivers (7 of them logic gates), 250 diodes
  off, 208 nets routed again; slew pins at ss 315 to 50, antenna nets 73 to 11; kept.
- round 2: 2 receivers, 5 diodes, 3 larger drivers, 7 repeaters, 38 diodes off, 23 nets; slew pins
  16, antenna nets 8; kept.
- round 3: 3 diodes, 1 larger driver, 2 nets; slew pins 15 (all on the clock net of
  ``u_fft_memory.bank1``'s port 0, which the insertion stage mends), antenna nets 5; kept.
- leaves stage: no clock pin over the limit; kept.
- insertion stage: phase 1 took the schedule misses from 663 to 1, phase 2 to 0; setup +0.0914 ns,
  slew pins 0 at ss, tt and ff.
- gate-diode stage: 8 diodes joined (7 on clock nets, one on ``net5031``), routing check passing at
  once; setup +0.0764 ns, hold +0.0601 ns at ff, slew pins 0, clock pins 0, antenna nets 0; kept.

Sign-off s15 ran on that layout. When last read, 25 checks had passed and none had failed: lock,
rebuilt, design, size, structure, equiv, bench, crossings, placement, antenna, grid, coverage,
macros, parasitics, electrical, slack, corners, constrained, clocks, exceptions, sdc, power, ir,
gatesim and routing; rtl, lvs, mutants and drc were still running. The machine was then shut down,
and its build folder, with s15's report and log, was lost with it. ``signoff run --record`` writes
``runs/signoff.csv`` only when a run has ended (seen on a short ``--only`` run), and the clone's
``runs/signoff.csv`` had been written, so s15 ran to its end; its verdict, the four last checks'
results and the own checks that ``make signoff`` runs afterwards are not known. Its record, committed
as ``runs/signoff.csv``: setup slack +0.076408 ns, hold slack +0.060124 ns, power 139.992 mW,
standard-cell area 712,755 um2, wire length 5,435,640 um. The Liberty views that s15's ``rebuilt``
check passed on are committed in ``handoff/``; the skew schedule and integration tables and the
layout picture stay c76's, since their inputs (the own checks' logs and the final DEF) were lost.

Not checked on c78: rtl, LVS, mutants and DRC (results lost), scan shift, four-state, hold area, the
schedule check, the floorplan check and the view check (never run).
