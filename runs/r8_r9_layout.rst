Runs r8, r9 and r9b: the flow's floorplan routed, sign-off s3, and the result-port change
===========================================================================================

Run r8 is ``make signoff RECORD=1 THREADS=8`` in a fresh clone of b6b5874 with an empty build
folder: the flow of main with run r7's macro-row offset, which r7 had taken only to its antenna
stage. The clone was brought forward while it ran, each time before the stage concerned began:
the ECO fixes of 2cb6663 and the route stage of 58bca3d before the route, and the ECO's SPEF names
of the fix after 8d7f343 when the ECO first stopped on them. Every stage ran from the committed
files of 5ea38dc with that ECO fix, except where a step below says "by hand".

Runs r9 and r9b are the same command in fresh clones of branch r9: the result port's field
registers (review finding F2), via3 and via4 resistance as sign-off counts it, and repair margins.

Clock tree to detailed route (r8)
---------------------------------

::

   synth 58 s, place 1,524 s, cts 206 s, groute 1,859 s, antenna 262 s (8 threads)
   place:   114,457 instances, 618,563 um2 of cells, utilization 47.0%
   cts:     ss setup -0.145 ns (TNS -0.251), ss hold +0.216, ff hold +0.050
   groute:  overflow 28 at the first route, 32 after balance and repair, 34 after the antenna stage
            ss setup -1.681 ns (TNS -299.5) before repair, -0.487 ns (TNS -1.744) after;
            ff hold +0.100 ns; clock sinks 2.634 to 3.665 ns after the balance; worst ram_clock
            domain mean 0.088 ns from its target (fft bank 3, port 1)
   antenna: 956 nets before repair, 11 after, 6,433 diodes
   route:   0 violations after 23 rounds (84 minutes); 222 nets over the antenna rule

Every figure up to the antenna stage equals run r7's, built from the same scripts on another
machine (``runs/r7_macro_offset.rst``), so the flow repeats exactly on 8 threads.

The route stage's antenna round (58bca3d allowed one up to 300 nets) took 528 diodes for the 222
nets, found without GRT-0183 after the clock nets' non-default rules were taken off, and the
router then started again from 13,559 violations and stood at 5,174 after 42 minutes. The round
was stopped by hand, and the detailed route's own database, with 0 violations and 222 antenna
nets, was passed on as the stage's result. The stage now repairs only up to 100 nets again
(8d7f343). The 222 nets break the side-area ratio of met1 or met2 (up to 977 against 400); 40 of
them end on the input of a ``buf_12``.

ECO (r8)
--------

The ECO stage now reads sign-off's own extraction, made by ``signoff run --only slack -D
stage=route`` on the routed database. Its slack before repair equals sign-off's to the picosecond
(setup -0.654 ns at ss, TNS -30.63 ns, 78 endpoints), where r6's ECO, with the platform's nominal
rules, had read -0.314 ns against sign-off's -0.913 ns.

::

   SLACK BEFORE (routed parasitics)
   ss  setup worst   -0.654 ns  total    -30.626 ns
   ss  hold  worst    0.317 ns  total      0.000 ns
   ff  hold  worst    0.050 ns  total      0.000 ns
   tt  hold  worst    0.156 ns  total      0.000 ns
   setup repair stopped: RSZ-0074
   resized cells set free for legalization: 7
   cells: 1 new, 7 moved or resized, nets rerouted: 27
   detailed route stopped on u_slice.status_records\[7\]$_DFFE_PN0P_/RESET_B without access point
   detailed route of the ECO: 357 violations
   [WARNING DPL-0011] Padding check failed (3).

The first attempt stopped at once, since the SPEF files are named by the corner's Liberty
(``ss_100C_1v60.spef``); the names are now found by that prefix. In the second, the setup repair
stopped with RSZ-0074 (a net's global route reaching 3 of its 10 pins) after a handful of moves,
the reroute of its 27 nets ended at 357 violations after the DRT-1231 retry, and the placement
check still found 3 padding misses, although the resized cells were now free. The stage was
stopped there, and the detailed route's database was passed on by hand as the ECO's result, as for
r6. ``make signoff`` then ran through the finish, the hand-off views, sign-off and the own checks
without further help.

A probe on the same database (``repair_timing -setup`` with sign-off's SPEF, incremental global
route open, no reroute) reached -0.384 ns (TNS -15.64) before RSZ-0074 stopped it, and a second
call without buffering stopped on the same net. The ECO's repair therefore needs the global route
of the nets that it rebuffers to reach every pin, or a repair in which that net is left out.

Sign-off s3 (r8)
----------------

``make signoff RECORD=1`` (``signoff run signoff/bsd.toml -j 8 --record`` and the own checks) on
r8's final layout, 01:22 to 02:09::

   SIGNOFF OPEN bsd (not signed off): 25 passed; open: antenna, slack, clocks, electrical, rebuilt;
   not applicable: frozen, levels, faults, record
   OPEN  antenna      222 nets break an antenna rule (ratio up to 976.97, at most 400.00)
   OPEN  electrical   slew/func/ss_100C_1v60: 5103 pins over; worst u_fly0.operand_b[25]$_DFF_P_/D
                      2.717 ns; tt 523 pins, ff 65; capacitance: 3 pins over, worst _67490_/X 473.3 fF
                      (at most 339.7)
   OPEN  slack        setup/func/ss_100C_1v60: -0.65447 ns, u_peak.best_first[0] to
                      u_detect.product_operand[13]; 78 of 16553 endpoints miss, by 30.63 ns in all
   OPEN  clocks       slew/func/tt_025C_1v80: 241.88 ps (at most 150); 325 of 8071 pins over
   OPEN  rebuilt      there is no file handoff/bsd.lef
   PASS  routing, drc (2,124 s), lvs, rtl, ir, power, gatesim, crossings,
         placement, grid, parasitics, corners, constrained, sdc, exceptions, macros, goals, size,
         structure, equiv, bench, coverage, mutants, design, lock

Figures (report.json): hold slack +0.050 ns (ff), power 137.97 mW on the workload (SRAMs 83.51, clock
18.01), IR drop 1.572% (28.3 mV), 69,805 placed cells and 671,334 um2 of cell area (47.9%), wire
5,426,869 um with 577,966 vias, 0 router and 0 DRC violations.

Own checks on the same layout::

   SCAN SHIFT PASS
   FOUR STATE PASS
   hold buffers 40, 399 um2 of 671334 um2 standard cells: 0.06% (budget 8.0%)
   clk_core   -            6942   3.083   3.253   3.616       -   0.533  FAIL
   clk_core   ram_clock     368   2.440   2.560   2.766   2.453   0.313  FAIL
   clk_core   acc_loop      234   2.873   2.903   2.927   2.753   0.174  FAIL
   clk_core   peak_loop      33   3.160   3.161   3.162   3.253   0.093  pass
   schedule: FAIL (247)        (every macro's capture registers within 0.058 ns of its pin: pass)
   FAIL  every SRAM read-data load fixed within 30.0 um of its pin (353 loads, 45 beyond)
   FAIL  east end units inside their region (2561 named cells, 5 outside)
   ss: output_early of res_last against clk_core (rise): view 4.849 ns, block 4.491 ns
   ff: output_early of res_last against clk_core (rise): view 1.785 ns, block 1.670 ns
   views: FAIL (4)
   make signoff: not signed off, failed:signoff check-schedule check-layout check-views

The view check compares every other port figure within 5 ps; ``res_last`` is ``res_valid`` AND a
FIFO bit, and the view's earliest arc follows the later of the two.

After the run, ``make schedule-table`` in the same clone, after a pull of 8d7f343's route script,
started the route stage again (its inputs' content had changed) and was stopped 31 minutes in;
the routed, final and hand-off databases were not touched, and the table was written by
``scripts/check_schedule.tcl`` directly.

Causes read from s3's reports
-----------------------------

- Setup: the worst path runs from ``u_peak.best_first[0]`` in the east end to
  ``u_detect.product_operand[13]`` in the west end through three ``buf_16`` wire repeaters of
  repair_design (``wire2677`` to ``wire2675``) with 0.30 to 0.40 pF each, which take 0.56, 0.72
  and 1.32 ns at ss in sign-off's extraction; the logic after them takes about 7 ns. These are the
  east-to-west nets of review finding F2, the other direction from the result port's.
- Slew: 867 nets carry the 5,103 pins over 0.75 ns at ss (85 of them have diodes, each of which
  counts as a pin). 115 are driven by ``buf_12`` and 38 by ``buf_16`` wire repeaters over 720 to
  1,380 um of bounding box, at 1.3 to 2.1 ns; the rest are short nets of weak gates. The flow's
  estimates, with the platform's layer values, held all of them to 0.75 ns at global route (2,421
  misses repaired, none left). The repeaters' spacing is therefore too wide for sign-off's
  extraction; bounding the wire length in repair_design and checking the layer values against
  sign-off's extraction is the next step.
- Clock-pin slew: on r8's clock-tree database at tt (placement estimates) the slowest clock pins
  sit below the working banks' port roots on the express line (``clkbuf_8`` driving 0.6 to 1.3 mm to
  their leaves, 0.48 ns at their input at tt), below the ``acc_loop`` root (``clkbuf_16`` over
  568 um, 0.55 ns), and below the leaf taps at the west end of the strips (``clkbuf_16`` over 400
  to 660 um, 0.30 to 0.35 ns).

Run r9: repair margins at placement
-----------------------------------

Branch r9 at 342b041: RTL with the result port's field registers, and repair_design with 20% slew
and capacitance margins at placement, after the tree and at global route, and a 0.1 ns setup
margin at global route.

::

   place:  116,963 instances, 671,772 um2 of cells (r8: 114,457, 618,563), utilization 47.9%
           repair_design: 8,186 slew misses found (r8: 5,634), 7,860 cells resized (5,395),
           6,849 buffers (4,541)
   cts:    ss setup -0.041 ns (r8: -0.145)
   groute: overflow 648 at the first route (r8: 28), 699 during the balance

The margin at placement added 8.6% of cell area where the channel had none to spare, so the run was
stopped in its global route and the margin was kept to the global route's repair (39f0c45).

Run r9b: margins at global route only
-------------------------------------

Branch r9 at 39f0c45, 7 threads, beside r8.

::

   synth 69 s, place 1,640 s, cts 186 s, groute 3,232 s, antenna 323 s
   synth:   56,975 cells (r8: 56,773)
   place:   114,661 instances, 623,091 um2 of cells, utilization 47.1%
   cts:     ss setup -0.027 ns (TNS -0.069), ss hold +0.173, ff hold +0.050
   groute:  overflow 35 at the first route, 49 after balance and repair, 50 after the antenna stage
            ss setup -1.758 ns before repair, -0.192 ns (TNS -0.587) after (r8: -0.487, -1.744);
            repair_design: 6,766 slew misses at the margin, 6,118 cells resized, 1,616 buffers
            (r8: 2,421, 2,067, 621); ff hold +0.036 ns
   antenna: 909 nets before repair, 5 after, 6,814 diodes

Its detailed route followed r8's round for round (67,747, 40,193, 37,989, 12,736, 5,160
violations in the first five rounds against r8's 68,246, 40,758, 38,002, 11,774, 4,682).
It reached 0 violations after 28 rounds (00:48 to 02:40 on 7 threads beside r8's runs), with 208
nets over the antenna rule. The run was stopped there, as its route script (of 39f0c45) would have
started the antenna round that r8 showed to cost more than the session had left.

Not checked
-----------

- r8's layout has no ECO; its antenna nets were not repaired after the detailed route.
- r9 and r9b have no ECO and no sign-off run; their slack is the flow's estimate at global route.
