Runs c60 to c63 and probes p4 to p7: the slew stage after the ECO
==================================================================

Sign-off s7/s8 on c56's layout left 637 pins over the 0.75 ns slew limit at ss (12 at tt, 2 at ff),
33 register clock pins over 150 ps at tt, and 21 antenna nets. A new stage, ``slew``
(``flow/slew.tcl``, ``flow/slew_antenna.tcl``), runs after the ECO: sign-off's slack, electrical and
clocks checks judge the ECO's layout, the pins over the limits are mended at their drivers, the
changed nets are routed again, sign-off judges the result, and the edit is kept only when the setup
slack is no worse (1 ps), no hold miss appears, and no count of pins over rises while one falls
(``scripts/slew_figures.py`` reads the figures; it exits 1 on a report without the electrical
check and on an item whose count it cannot read, both tried). One antenna round follows on the
layout kept.

Every run below starts from a copy of c53's build folder (c56's ECO database), with the route and
ECO stages' input hashes rewritten by hand, as for c56, since main's ``flow/wires.tcl`` differs from
the ECO's (0fdef83) only by a comment. Threads: eight, unless named.

What the misses are (read on c56's final layout with sign-off's extraction)
---------------------------------------------------------------------------

- The 637 pins at ss lie on 122 nets. 80 are long wires driven by ``buf_12`` and ``buf_16`` wire
  repeaters, 690 to 1,330 um from driver to load. Their cause is a detour: ``net4107`` (driver
  ``wire4149``, load ``wire4148``, 757 um apart) is routed over 2,218 um, 1,085 um of it on met1 and
  885 on met2, down to the south strip (y 46 um) and back; 1.707 ns at ss.
- 13 are ``a222oi_1`` read multiplexers whose output, 3 to 6 um long, carries a ``nand2_8`` input
  (17 fF): their three-high p-stack, fed edges of 0.2 to 0.6 ns, gives up to 1.18 ns.
- The rest are gates with long or heavy nets (``nand2_4`` on ``u_fft_memory.write_word``,
  ``mux2_1``, ``a21oi``) and one clock net, ``clock_ram_clock_u_fft_memory_bank1_port0_net``
  (``clkbuf_8``, 15 pins over 1,312 um, 0.88 ns).
- The 33 clock pins sit on two leaves: ``clock_leaf_gate_u_fft_control_engine_gate_gate_5_0_3``
  (``clkbuf_16``, 19 registers over 134 by 163 um, 0.103 pF of wire, up to 153.5 ps) and
  ``clock_leaf_acc_loop_2_8`` (``clkinv_8``, fed a 0.31 ns edge by its branch, 150.8 ps).

Probe p4 and run c60: long nets split by a repeater
---------------------------------------------------

5e149f4. The edit split the 90 long buffered nets (a repeater of the driver's master at the middle
between the driver and its far loads), sized 17 drivers up, gave 14 ``a222oi_1`` outputs a
``buf_4``, sized three clock leaves up and split one: 269 nets lost their wires. Some 45 of the
``buf_12`` repeaters fell into one stretch of the east channel (x 3,770 to 3,820 um, y 265 to
475 um), where the detoured buses run side by side. The reroute went 7,969, 4,695, 4,555, 3,854,
3,596, 3,500, 3,327, 3,298, 3,035, 2,678, 2,356 and 2,234 violations in its first twelve rounds,
about 1.5 to 4 minutes each, in the probe (p4, stopped by hand); c60, the same commit under ``make
signoff`` on six threads, stood at 3,035 after nine rounds when it was stopped. Splitting was turned
off (b72a07e): the detour is the cause, not the repeaters' spacing.

Run c61 and probe p6: new nets left without guides
--------------------------------------------------

c61 (b72a07e, ``make signoff``): 90 nets routed again, 619 violations in the first round, 0 in the
eighth. Sign-off's routing check then found 15 signal nets open, all new (``slew_net_*``, the
``buf_4`` outputs, ``_67256_/B`` on li1 not reaching ``slew_repeater_57010/X`` and 14 more): the
global router had been opened for incremental work only after the edit, gave the new nets no
guides, and the detailed router left them unrouted while counting 0 violations. The edit was not
kept. p6 is the same with the schedule edit below (a ``make check-schedule`` in the working clone
built the new stage before the commit of a235649): 94 nets, 0 violations in the tenth round, the
same 15 opens.

In both, the antenna round on the ECO's layout (21 nets) crashed: SIGSEGV in ``repair_antennas``
(``grt::RepairAntennas::setDiodeLoc`` calling ``odb::dbInst::getBBox``), and the stage failed.
Probe p7 repeated ``repair_antennas -iterations 1 -ratio_margin 10`` on that layout alone, on four
threads, three ways (as loaded; with the non-default rules off; with every cell locked): all three
crashed the same way after "Found 27 antenna violations". The same call had run on the ECO's pass-2
layout in c56. A public bug report of OpenROAD (The-OpenROAD-Project/OpenROAD, report 7641, open)
describes a segfault in antenna repair on a sky130hd design; whether it is the same fault was not
checked. The stage now writes the crash into ``slew.rpt`` and passes the edit's layout on
(74aeb5d).

Probe p5: the schedule on sign-off's extraction
-----------------------------------------------

``scripts/check_schedule.tcl`` on c56's final layout with ``SCHEDULE_SPEF`` set to sign-off's ss
extraction, against the same check with the platform's extraction rules (``make check-schedule``
before this change):

.. list-table::
   :header-rows: 1

   * - figure at ss
     - platform's rules
     - sign-off's extraction
   * - clk_core unscheduled sinks
     - 2.908 to 3.457 ns, mean 3.150
     - 3.122 to 3.575 ns, mean 3.284
   * - sinks over the 3.5 ns insertion limit
     - 0
     - 20 (all ``u_fft_memory.bank0`` port-0 registers, up to 3.524) and the engine gate's domain (3.553 to 3.575)
   * - ram_clock, worst off target
     - 0.310 ns (target 2.350)
     - 0.213 ns (target 2.484; ``u_ring.bank0`` port 1 at 2.682 to 2.698)
   * - acc_loop, worst off target
     - 0.195 ns
     - 0.129 ns (passes)
   * - peak_loop
     - 0.127 ns
     - 0.043 ns
   * - result
     - FAIL (209)
     - FAIL (104)

Sign-off's extraction is the one that timing is judged on, so ``make check-schedule`` and ``make
schedule-table`` now read it and fail when it is missing or older than the final layout (seen to
fail on a missing file and on an extraction older than the layout). The insertion limit, met on the
platform's extraction, is missed on sign-off's (row ``bsd-insertion-delay`` again).

With four cells swapped by hand in the probe, the same check read ram_clock 0.141 ns off (pass):
``u_ring.bank0``'s port-1 delay cell ``clkdlybuf4s15_1`` to ``clkbuf_2`` took that port from 2.682
to 2.499 ns. The stage now does this by rule (a235649): a domain whose latest sink lies more than
0.12 ns after its group's target (the mean of the unscheduled clk_core flops plus the schedule's
offset, as the check computes it), or within 0.02 ns of the insertion limit, has the longest delay
cell ahead of its root shortened one step, if its earliest sink keeps 0.2 ns of room. On c56's
layout it shortens ``u_ring.bank0`` port 1's ``clock_delay_714929`` and ``clock_tap_4_south``'s
``clock_delay_trim4900`` (both ``clkdlybuf4s15_1`` to ``clkbuf_2``); the engine gate's domain and
``u_fft_memory.bank1`` port 0 have no delay cell ahead of their roots.

Run c62: the edit routed, not kept
----------------------------------

74aeb5d (``make signoff``). Edit: 17 drivers sized up, 14 ``buf_4``, 91 long nets left, three
clock leaves sized up and one split, two delay cells shortened; 94 nets routed again, from 885
violations to 0 in fifteen rounds; sign-off's routing check passes. Sign-off on the edit: setup
-0.0319 ns (ECO's layout -0.0312), hold +0.0607, pins over at ss 536 (637), at tt 14 (12), at ff 2
(2), clock pins 15 (33). Not kept, on two counts:

- ``nand2_4`` ``_66859_`` sized up to ``nand2_8`` doubled its input load, and its driver ``_66858_``
  went over the limit at tt (0.767 ns).
- Two ``clkinv_8`` leaves of acc_loop's branch (``clock_branch_acc_loop_2``, a ``clkbuf_16``
  driving eight leaves) were sized up to ``clkinv_16``, the branch's edge at the leaves grew from
  0.31 to 0.37 ns, and two sibling leaves went over (``u_corr.sum_ea[10]``, 156.1 ps).

The antenna round crashed as in p7 and the ECO's layout went on; c62 was stopped after the stage,
since the rest would only repeat s8.

Run c63: feeders of clock leaves split, timing broken
----------------------------------------------------

5c974f1 (``make signoff``): a clock leaf fed an edge over 0.25 ns at tt has its feeder mended
(``clock_branch_acc_loop_2`` and ``clock_tap_5_channel0`` split, each then driving four of its eight
leaves from a second ``clkbuf_16``; the second tap root hangs on the output of a ``clkbuf_2`` delay
cell), ``clock_leaf_acc_loop_2_8`` sized up, the engine gate's leaf split as in c62, and a cell
whose inputs already see an edge over 0.5 ns at ss is not sized up (8 of c62's 17 left). 69 nets
routed again, 682 violations to 0 in ten rounds, routing check passing. Sign-off on the edit: setup
-0.798 ns (6 endpoints, TNS -1.946), hold -0.396 ns at ss, -0.306 at tt, -0.185 at ff, slew pins
at ss 555, at tt 15, clock pins 9. The misses lie in ``u_fly1``: the split leaf's new net, which in
c62 had been routed short, carried 389 fF at ff (0.60 ns edge, 0.29 ns of wire delay to
``u_fly1.carry_im[8]``), so the nine registers moved to it were clocked up to 0.3 ns late. Not kept;
stopped after the stage. The leaves are now only reported (fe5a31d): a clock edit needs its own
judgement, apart from the signal edit, so that one does not sink the other.

Run c64: the signal edit kept, sign-off s9
------------------------------------------

fe5a31d (``make signoff RECORD=1``, eight threads). Edit: 9 drivers sized up (``buf_2`` to
``buf_4`` twice, ``inv_1``, ``o21ai_0`` twice, ``nand2_1``, ``nand2_4`` on
``u_fft_memory.write_row[34]``, ``mux2_1`` twice), 8 left because their inputs already see an edge
over 0.5 ns, 14 ``a222oi_1`` outputs given a ``buf_4``, 91 long nets and the bank-1 port-0 clock net
left, the four clock leaves reported, and the two delay cells shortened. 59 nets routed again: 483,
273, 220, 160, 143, 107, 82, 76, 76, 2, 2 and 0 violations; sign-off's routing check passes.
Sign-off on the edit: setup -0.0319 ns (ECO's layout -0.0312; the 1 ps allowance), hold +0.0609,
slew pins at ss 552 (637), tt 12 (12), ff 2 (2), clock pins 33 (33): kept. The antenna round then
crashed as in p7 and the edit's layout went on. Stage time 1,834 s.

Sign-off s9 on the final layout: ``SIGNOFF FAIL``, 25 passed; failed: ``rebuilt`` (the committed
views were c56's; c64's are committed now and ``signoff run --only rebuilt`` passes on them, 3 of
3); open: antenna (21 nets, as s7), slack (-0.0319 ns on the same endpoint,
``u_peak.best_second[1]`` to ``u_detect.product_operand[6]``), clocks (153.5 ps on 33 pins, as s7),
electrical (552 pins at ss, 12 at tt, 2 at ff; worst ``wire4148/A`` 1.707 ns). Routing, DRC, LVS,
``rtl``, IR drop (1.590% VDD, 1.543% VSS) and power (139.96 mW) pass; hold +0.061 ns at ff, +0.139
at tt; cell area 711,755 um2.

Own checks: scan shift, four-state, hold-buffer area (31 cells, 314 um2, 0.04%), floorplan and views
pass. The schedule check, now on sign-off's extraction, fails only on the insertion limit: ram_clock
0.142 ns off its target (pass; c56 0.213 on the same extraction), acc_loop 0.129, peak_loop 0.042,
every capture register within 0.072 ns of its macro pin, and 59 clk_core sinks over 3.5 ns, all
below the engine gate's domain (``clock_gate_u_fft_control_engine_gate_gate``, ``u_fly0``'s
registers, up to 3.576 ns), whose root has no delay cell to shorten. ``u_fft_memory.bank0``'s port-0
registers, 3.524 ns on c56, no longer miss.

What is left, and next
----------------------

- Slew at ss: 552 pins, almost all on the detoured long nets. Next: take the detour away at its
  cause, the east channel's congestion at global route (the buses' guides), or route those nets on
  met3 and above; a repeater on such a net helps only where the wire is short after it.
- Clock pins: the four leaves need an edit judged by itself, so that a misrouted new clock net does
  not take the signal edit with it, and the engine gate's domain (3.576 ns) needs its root's long
  wire shortened.
- Antenna: 21 nets; ``repair_antennas`` crashes on this layout, so the next round must run before
  the ECO's or in the route stage.
- Setup -0.032 ns on one endpoint, unchanged by the stage.
