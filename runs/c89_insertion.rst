Runs c89 and c90: the insertion stage against the schedule and the port net's slew
==================================================================================

Both runs go on from run c88's build folder (``runs/c86_c88_layouts.rst``): its stages up to the leaves
stage were copied, and make, whose stage hashes were compared by hand and found equal up to the
leaves stage, ran the insertion stage alone (``make insertion``). The flow files of each try were those
of the working tree named below; the kept one is the commit that adds this record.

- c89: a clone of 3f51f30 with the insertion stage changed, ``make insertion THREADS=8`` pinned to
  cores 0 to 7, tried four times (A to D) on the same leaves layout, the insertion folder emptied
  between tries.
- c90: a clone of 3f51f30 with c88's stages up to the leaves stage, ``make insertion`` tried three
  times (E1 with THREADS=7 on cores 8 to 14, E2 and E3 with THREADS=8 on cores 0 to 7), the
  insertion folder emptied between tries. E3 has the flow files of this record's commit; its
  ``make signoff RECORD=1`` followed in the same clone.

Causes read on c88's final layout
---------------------------------

Probes on c88's final layout, timed at ss on sign-off's extraction, as ``make check-schedule`` reads:

- The clock-tree stage balanced every unscheduled domain up to the latest tap's mean at placement
  (3.371 ns). On the global route, whose parasitics read the tree 0.2 ns late (latest tap mean 3.562
  ns), the stage's clock balance added ``clock_trim_*`` cells ahead of 37 domains to raise them to
  that mean. Routed and extracted, those domains came out late: ``clock_tap_6_north`` read 3.547 to
  3.587 ns behind a ``clkbuf_2`` of 0.267 ns that the global route had put in (3.315 to 3.355 ns
  without it, timed in place); likewise ``clock_tap_6_channel1`` (3.526 to 3.290 ns),
  ``clock_tap_7_north2`` (3.517 to 3.254 ns) and the clock gate ``gate_6_0`` (3.534 to 3.273 ns).
  These cells are fed by trunk nets, and the insertion stage had left such cells alone.
- ``gate_6_1`` (3.602 to 3.658 ns) has no delay cell; its root ``clkbuf_16`` in front of the gate read
  3.375 to 3.431 ns taken out, 3.549 to 3.605 ns as the fastest other buffer.
- The port net of ``u_fft_memory.bank1``'s port 0 ran 697 um on met1 and 483 um on met2 after
  c88's insertion edit, which had given it its pins' box on met3 and met4: the box lay over the
  macro. The leaves layout had it on met3 and met4 round the macro (1,474 um), at 0.890 ns.

Tries (sign-off's figures: worst setup at ss, worst hold, total setup in ns; slew pins over at ss, tt,
ff; register clock pins over at tt; then the schedule misses as the stage counts them)::

   leaves layout (c88)                    +0.1169  +0.0732  0.0000  16  0  0  0   323
   A phase 1: repeater halfway            +0.1169  +0.0732  0.0000   0  0  0  0   323  kept
   A phase 2                              +0.0924  +0.0717  0.0000   0  0  0  0    37  kept
   B phase 1: root clkbuf_16 moved        +0.1135  +0.0450  0.0000   4  0  0  0   536  not kept
   C phase 1: repeater beside the root    +0.1169  +0.0732  0.0000   4  0  0  0   323  kept
   C phase 2 (and a tap split)            +0.0838  +0.0720  0.0000   2  0  0  0    30  kept
   D phase 2: root in its place           +0.0898  +0.0759  0.0000   5  0  0  0    92  kept
   D phase 3                              +0.0811  +0.0759  0.0000   5  0  0  0    69  kept

- A: the repeater halfway along the port net took its pins within the slew limit but the macro pin
  from 2.702 to 2.913 ns against a target of 2.555 (each half still loads its driver). Phase 2 took
  trunk-fed cells out or swapped them and took three gate roots out; 37 misses stayed: 36 sinks of
  ``clock_tap_6_south`` (3.406 to 3.522 ns; it has no delay cell, and the gate pins and wires put on
  its trunk net ``clock_trunk_4_2_net`` made it 0.02 ns later) and the macro pin.
- B: the port root made a ``clkbuf_16`` where legalization found it room routed the trunk net
  ``clock_trunk_0_3_net`` again: the unscheduled mean rose from 3.367 to 3.384 ns and the misses to
  536, so the edit was refused; stopped in phase 2.
- C: a repeater beside the root: the macro pin at 2.786 ns (2.738 after phase 2). Four pins, then two,
  over the slew limit appeared on ``net3960``, a ``buf_12`` to one ``mux2_1`` over 1,586 um with 11
  diodes, which runs beside the port net between the macros: 0.7503 and 0.7500 ns. The tap split of
  ``clock_tap_6_south`` (four leaves to a second ``clkbuf_16`` beside it) gained 0.014 ns: its far
  leaves lie under the macro's south edge, 1,386 um of wire from the channel whichever root drives
  them.
- D: the port root in its own place, ``_68059_`` (a ``mux4_2``) moved aside by legalization: ram_clock
  passes (spread 0.148 ns within 0.15). Gate roots taken out only where the gate is over the limit;
  phase 3 repeated phase 2 on phase 2's layout. 69 misses stayed, all in ``clock_tap_6_south``
  (3.517 ns), ``gate_6_5`` (3.514 ns) and ``gate_5_6`` (3.503 ns), and ``net3960`` at 0.7504 ns.

- E1 and E2: D's flow with the trunk stage ``clock_trunk_4_2`` split in two (a second ``clkinv_16``
  beside it taking the six loads east of the middle of its line), since that net fed every domain left
  over. The route of phase 2 ended with one met2 short between the new trunk net and the held leaf
  net of ``gate_6_2``, at (3847.14, 671.36) um; E2 let the held clock nets named in a violation go
  and routed them again along their old wires, and the short stayed (2 violations). Both edits were
  refused, E1 was stopped in phase 3 and E2 at the end of phase 2, and the split was dropped.
- E3: D's flow with two additions: a driver ``buf_N`` (N below 16) of a signal net over the slew limit
  at ss becomes a ``buf_16``, its nets routed along their old wires (for ``net3960``), and held
  clock nets named in a violation are let go and routed again once.

Stage times: A 1,516 s (phases 1 and 2), D 1,850 s (phases 1 to 3).

E3 and sign-off (c90)
---------------------

Sign-off's figures in each phase (as above)::

   E3 phase 1                             +0.1169  +0.0732  0.0000  16  0  0  0   323  (no edit)
   E3 phase 2                             +0.0898  +0.0759  0.0000   5  0  0  0    92  kept
   E3 phase 3 (2 drivers made buf_16)     +0.0811  +0.0759  0.0000   0  0  0  0    69  kept
   E3 gate-diode stage                    +0.0811  +0.0759  0.0000   0  0  0  0   (1 antenna net)  kept

Stage times: insertion 2,008 s, gate-diode 733 s. make was stopped after the gate-diode stage, the
hand-off Liberty views were written (``make handoff-views``) and committed with ``signoff/pending``
(7af32d0), and ``make signoff RECORD=1 THREADS=8`` ran in the clone on cores 0 to 7.

Sign-off: ``SIGNOFF OPEN``, 29 passed, open: antenna, 1 net: ``net6398`` on met3 at ``_68132_/A3``,
ratio 597.38 over 400, under its pending row. Every other check passes: electrical with 0 pins over
the slew limit in every mode and corner, setup +0.081089 ns at ss, hold +0.075944 ns, power 140.433
mW, cell area 706,593 um2, wire length 5,351,450 um (``runs/signoff.csv``), routing, DRC, LVS,
gate-level simulation and mutants among them.

Own checks on the final layout: scan shift, four-state, hold area (36 cells, 353 um2 of 706,593 um2,
0.05%), SRAM pin slew (176 pins, worst 0.073 ns, 0 over 0.10 ns) and views pass; ``make
check-schedule`` fails with 69 misses: clk_core sinks 3.209 to 3.517 ns (mean 3.359, skew 0.308 ns),
the sinks over 3.50 ns in ``clock_tap_6_south``, ``gate_6_5`` and ``gate_5_6``; ram_clock within
0.148 ns of its target, acc_loop 0.060, peak_loop 0.017, every macro's captures within 0.067 ns. So
``make signoff`` ends not signed off (``make signoff: not signed off, failed:signoff check-schedule``).
The picture ``doc/layout.png`` and the hand-off Liberty views are c90's.

A CI dry run of 18b7623 in a clean clone with an empty HOME, on four pinned cores beside E3's
insertion stage: 8 passed, 0 failed, 18 min 37 s.
