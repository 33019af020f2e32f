Runs c86 to c88: the long-nets stage's refusal, short nets in their pins' box, isolating buffers
================================================================================================

Both runs go on from run c85's build folder (``runs/s16_clean_checkout.rst``): c85 was ``make signoff
RECORD=1 THREADS=8`` of 59acf0a from an empty build folder, and had finished every stage up to the
slew stage when it was stopped in the long-nets stage. Its folder was copied for each run, and make
decides from the inputs' content which stages to run again.

- c86: a clone of f01f0fc (flow files equal to 59acf0a's), ``make signoff RECORD=1 THREADS=8`` pinned
  to cores 0 to 7, started at 14:05 with c85's stages up to the slew stage; make began at the
  long-nets stage. It builds s16's layout again on the build machine.
- c87: a clone of 22610e6 (short nets of an edit routed within their pins' box, ``flow/short_nets.tcl``),
  ``make signoff RECORD=1 THREADS=8`` pinned to cores 7 to 14, started at 14:14 with c85's stages up
  to the ECO; make began at the slew stage. c52ae0d (the long-nets stage's widened retry) was pulled
  into the clone at 14:20, before make reached the long-nets stage.
- c88: a clone of 6ce8fd4 (isolating buffers in the long-nets stage), ``make signoff RECORD=1
  THREADS=8`` pinned to cores 0 to 7, started at 16:00 with c87's stages up to the slew stage; make
  began at the long-nets stage.

c87 and c88 were stopped once their gate-diode stage had finished, so that ``signoff/pending`` and
the committed Liberty views could be brought to their layouts before sign-off (sign-off's ``rebuilt``
check compares the committed views with those just built); then ``make handoff-views`` and, after
the commit, ``make signoff RECORD=1`` ran in the same clone, every stage up to date. In c87's clone
``flow/long_nets.tcl`` was held at c52ae0d's content when 3176c2b was pulled, so that its long-nets
stage stayed up to date (its input hash was compared by hand and was equal).

Why the long-nets stage kept nothing (c85, c86)
-----------------------------------------------

c85's round 1 and c86's round 1 on the same input made the same edit (38 receivers, 68 stronger
drivers, 18 repeaters, 476 diodes off; 124 new or changed cells; 258 nets routed again, 220 of them
in their old wires' gcells). The detailed route ended with two met1 shorts, both near (3981, 585 to
605) um in a crowd of small gates: ``_44041_`` against ``VDD`` where it crossed a row's rail, and
``_43827_`` against ``_44679_``. Both retries of ``reroute_holding_clocks``, which route the named
nets again in the same guides, ended with the same two (c85: 2, then 2; the second retry stood at 14
after five rounds when c85 was stopped). An edit with violations is not kept, and a round whose edit
was not kept ends the stage, so the slew stage's layout went on. That is how s16's finished layout
kept the ECO's 726 slew pins at ss and its antenna nets. c52ae0d routes the named nets again with
their guide boxes a gcell wider on met1 to met3 (``reroute_widening``).

Slew stage with short nets in their box (c87)
---------------------------------------------

Sign-off's figures (worst setup at ss, worst hold, total setup in ns; slew pins over at ss, tt, ff;
register clock pins over at tt)::

   ECO's layout (c85)            -0.0175  +0.0735  -0.0331  727  45  0  0
   c84's edit (refused)          +0.1323  +0.0732   0.0000  498   2  2  0
   c87's edit (kept)             +0.1325  +0.0732   0.0000  411   0  0  0

The edit is c84's (12 sized, 8 isolated, 3 delay cells shortened; 63 nets routed again, 99 long nets
moved up to met3 and met4). Three short nets were given their pins' box: ``_18963_`` (guides had
reached 89.7 um beyond it; on c84 its driver's output read 2.38 ns at tt and 1.093 ns at ff),
``_18919_`` (41.4 um) and ``_30480_`` (34.5 um). The detailed route ended with 0 violations and
sign-off's routing check passed (6 items). The kept layout has 49 antenna nets in the router's
count, which the stage's antenna round and the long-nets stage take on.

Long-nets to gate-diode stages (c87, c88)
-----------------------------------------

Sign-off's figures in each stage (worst setup at ss, worst hold, total setup in ns; slew pins over at
ss, tt, ff; register clock pins over at tt; antenna nets)::

   c87 long-nets round 1   +0.1233  +0.0733  0.0000   87  0  0  0   7   kept
   c87 round 2             +0.1233  +0.0733  0.0000   65  0  0  0   7   kept
   c87 round 3             +0.1233  +0.0733  0.0000   64  0  0  0   5   kept
   c87 insertion           +0.1224  +0.0696  0.0000   63  0  0  0       kept (schedule misses 323 to 320)
   c87 gate-diode          +0.1224  +0.0696  0.0000   63  0  0  0   0   kept
   c88 long-nets round 1   +0.1170  +0.0732  0.0000   57  0  0  0   9   kept (5 nets isolated)
   c88 round 2             +0.1169  +0.0732  0.0000   16  0  0  0   6   kept (4 nets isolated, 7 repeaters)
   c88 round 3             +0.1169  +0.0732  0.0000   16  0  0  0   5   kept
   c88 insertion           +0.1167  +0.0699  0.0000   15  0  0  0       kept (schedule misses 323 to 319)
   c88 gate-diode          +0.1167  +0.0699  0.0000   15  0  0  0   0   kept

Stage times (s): c87 slew 2,889, long-nets 2,950, leaves 158, insertion 1,446, gate-diode 770; c88
long-nets 4,353, leaves 183, insertion 1,516, gate-diode 901. Neither widened retry ran: every edit's
route ended with 0 violations. c87's round 1 boxed 5 new short nets.

c87's 63 pins after its gate-diode stage lay on 9 signal nets with several loads whose driver had no
larger size in the stage's rules (flops' outputs, a ``nor2b_4`` to 3 loads over 522 um of wire, a
``buf_2`` and a ``buf_4`` to 6 loads each) and on the clock net of ``u_fft_memory.bank1``'s port 0;
c88's isolating buffers (9 nets over rounds 1 and 2) took the signal nets to 0. The 15 left lie on
that clock net: a ``clkbuf_8`` to the port's root buffer and 14 antenna diodes, 0.903 ns at ss. On
c78 the insertion stage's port root mended that net; here it found no larger root in its place.

Sign-off and own checks
-----------------------

c86 (s16's layout again, on the build machine): ``SIGNOFF FAIL``, 26 passed; failed ``rebuilt`` (the
committed Liberty views were c78's: 636 and 672 entries differ), open antenna, slack and electrical,
each under its pending row as s16 listed them (so the rows' keys, ``*`` across the mode, match). Own
checks: scan shift, four-state, hold area (36 cells, 353 um2, 0.05%), SRAM pin slew (0.075 ns, 0 of
176 over 0.10 ns), layout and views pass; ``make check-schedule`` fails (299 sinks).

c87: ``SIGNOFF OPEN``, 29 passed, open: electrical (63 pins at ss in each mode, worst ``_70138_/A``
1.046 ns), every other check passing, ``rebuilt`` on c87's committed views, antenna with 0 nets,
slack with setup +0.122373 ns at ss and hold +0.069601 ns (``runs/signoff.csv`` of the clone), power
140.39 mW, DRC, LVS, routing, gate-level simulation and mutants among them. Own checks: scan shift,
four-state, hold area (36 cells, 353 um2 of 706,536, 0.05%), SRAM pin slew (0.073 ns at worst, 0 of
176 over 0.10 ns), layout and views pass; ``make check-schedule`` fails: clk_core sinks 3.160 to
3.661 ns at ss (320 over 3.50 ns; skew 0.501 ns within 0.6), ram_clock spread 0.161 ns over 0.15,
acc_loop and peak_loop and every macro's captures pass.

The late sinks are the leaves of the ``clock_tap_6_*`` and tap 7 domains and the clock gates of
``u_fft_control``'s engine fed from tap 6. The clock-tree stage placed them at means of 3.26 to 3.36
ns (c87's ``cts.rpt``); routed, they read 3.38 to 3.67 ns. On c86's final layout ``clock_tap_6_north``
(a ``clkbuf_16``) drives 0.277 pF at 0.431 ns of slew and its leaf adds 0.472 ns. The insertion stage
found no delay-cell swap in their chains and no larger root. The mend belongs in the clock-tree stage,
which a full run must rebuild.

c88: ``SIGNOFF OPEN``, 29 passed, open: electrical (15 pins at ss in each mode, all on the clock net of
``u_fft_memory.bank1``'s port 0, worst ``clock_ram_clock_u_fft_memory_bank1_port0_pin/A`` 0.9031
ns), every other check passing: setup +0.116746 ns at ss, hold +0.069943 ns, power 140.397 mW, cell
area 706,668 um2, wire length 5,349,880 um (``runs/signoff.csv``). Own checks: scan shift,
four-state, hold area (36 cells, 353 um2, 0.05%), SRAM pin slew (0.073 ns, 0 of 176 over 0.10 ns)
and layout pass; ``make check-schedule`` fails (clk_core sinks 3.160 to 3.658 ns, 319 over 3.50 ns,
skew 0.498 ns; ram_clock spread 0.157 ns). The view check passes. So ``make signoff`` ends not signed off
(``make signoff: not signed off, failed: signoff check-schedule``). The hand-off Liberty views in ``handoff/`` and the
picture are c88's.

A CI dry run of 1f1be79 in a clean clone with an empty HOME, on three pinned cores beside c88's
sign-off: 8 passed, 0 failed, 19 min 55 s.
