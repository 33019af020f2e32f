Run r3: floorplan from pin traffic, repeated clock trunk
=======================================================

Run r3 is the first layout of the frozen RTL with the two changes that name sign-off run s1's
reports (the peak tracker's replay in 84d2dca, the signed window offset in 2502560), built stage by
stage with ``make`` from committed files in a clean build folder. Its floorplan answers r2's
congestion, and its clock tree is the repeated trunk of runs c10 to c22.

Floorplan
---------

The ring banks turn port 0's edge (72 nets) to the centre channel and the working banks keep port
1's read data (35 nets) there. Each of the 352 read-data pins has its capture register fixed beside
it, and the end units are fenced into the ends with their whole cones, found by labelling every gate
with the ends of the registers that it feeds::

   sram pin drivers: 176, capture registers: 352
   west end region 10.1 10.9 596.1 1343.7: 5513 cells, 63601 um2, 8.1% of the region
   east end region 4148.5 10.9 4734.3 1343.7: 16425 cells, 153071 um2, 19.6% of the region

The floorplan was reviewed while the placement ran (``doc/design_review.rst``, F1 to F7). The
serious finding, tree buffers carried out of the fences by the legalizer, was fixed before the
clock tree.

With the groups in place the legalizer crashed (segmentation fault in ``placeGroups``) whenever a
cell had padding, and without padding it could not place 86 cells that global placement had left
inside the west fence. The fences therefore hold the end units through global placement only: the
groups are dissolved after it, and the padding of a site per cell stays in global placement alone.

Placement and clock tree
------------------------

Global placement with scan stitching took 42 s (CI's flow gate now stops there). Repair found 5,730
slew and 349 capacitance violations and inserted 4,569 buffers (1,445 s in all)::

   instances 114392, cell area 616903 um2, utilization 47.0%
   func   setup clk_core   -0.107   -0.669   13  u_derot.phasor_difference[9] -> u_derot.partial_im_high[19]
   shift  setup           +10.064 (worst pair)

The peak tracker's path of s1 is gone from the list. The clock stage (163 s) put the ``clk_core``
sinks at 3.145 to 4.179 ns at ss after repair, with setup -0.105 ns at ss and hold +0.050 ns at ff
(placement parasitics).

Global route
------------

At the adjustments of 0.45, 0.25, 0.10 and 0.05 on met1 to met4 (met1 kept for pin access, after
r2's met1 violations), r3's first global route left 678 overflows and the first balancing reroute
767. Its congestion report puts them in the working banks' channel::

   overflow by x (um):  2750: 36  3000: 17  3250: 55  3500: 178  3750: 390  4000: 66
   overflow by y (um):   500: 264   600: 165   700: 124  (channel 510 to 825)
   nets most named:     u_fft_memory.bank_data 272, u_fft_memory.write_word 207, read_data 97,
                        first_magnitude 75, peak_data* 159, u_fly0 operands 46

Two thirds were horizontal. Read data, the write words and the butterfly operands meet there with
the peak tracker's outputs, which run west to detection control (review finding F2). Run r3 was
stopped in its clock balancing, and run r4 took r3's clock tree database and routed it at 0.35,
0.20, 0.05 and 0.05:

.. list-table::
   :header-rows: 1

   * - run
     - adjustments (met1 to met4)
     - overflow, first route
     - setup ss before repair (ns)
     - hold ff before repair (ns)
   * - r3
     - 0.45, 0.25, 0.10, 0.05
     - 678 (767 after a reroute)
     - -2.518
     - -0.146
   * - r4
     - 0.35, 0.20, 0.05, 0.05
     - 148
     - -1.777
     - +0.021

After clock balancing and repair r4 read setup -0.164 ns at ss (TNS -1.39 ns) and hold +0.100 ns at
ff on global-route parasitics, with 166 overflows, 140 of them in the first 100 um of the channel
above the south working banks (x = 3,500 to 4,000 um), on the read-data nets into the capture
registers and the bank data behind them. Clock arrivals after balancing were 3.543 to 4.669 ns at
ss. The first attempt of r4's stage stopped after that with EST-0104, in a slew repair that followed
an antenna repair which had stopped on congestion (GRT-0232); the repair was taken out and the
stage was run again from the clock tree.

The repeated stage wrote its database with 159 overflows left after the antenna repair, which placed
3,552 diodes before it stopped on congestion (GRT-0232). The stage took 2,739 s on 8 threads.

Detailed route
--------------

Run r4's detailed route ran unbounded on 14 threads and converged::

   round   0       1       2       3      4      5      6      7      8     9    10   11   12
        61,493  38,894  35,876  9,907  3,656  2,267  1,663  1,497  1,375  889  407  297  271
   round  13   14   15   16   17   18   19   20   21   22 to 25   26   27   28   29
         237  205  142  134  134  104   66   22   17   16         10    4    4    0

The first rounds took about four minutes each, the whole route about 78 minutes. The stage then
found antenna violations, repaired them and called ``detailed_route`` again, which started over on
the whole layout (81,083 violations in its round 0, 49,157 after round 2). The session ended in that
second route, so the route stage wrote no database and the ECO, finish and sign-off stages did not
run on r4.

Not run or not measured on r3 and r4: extraction, routed timing, the ECO stage, DRC, LVS, IR drop,
power, the schedule check on a routed layout and every sign-off check but ``rtl`` (run on r3's
placement: 615 of 7,906 registers not matched, ``signoff/pending``).

Antenna repair at global route, trial on r4 (commit a33a0ce's stages)
-----------------------------------------------------------------------

The route log of r4 shows why the antenna round was so large::

   [INFO ANT-0002] Found 655 net violations.
   [INFO ANT-0001] Found 811 pin violations.
   [INFO GRT-0015] Inserted 3706 diodes.        (770 cells moved by the legalizer)

and the global-route log why so many nets were left: the repair there found 1,375 violations, then
732 after its second iteration, and stopped, since its own incremental route gave up on the
overflow that is left (GRT-0232). The detailed route was therefore handed 732 known violations. The
worst were side-area ratios on met2 and met3 (900 against 400 on a scan flop's data net in
``u_corr``), on nets with no diode at all.

The repair now has a stage of its own (``flow/antenna.tcl``), from the global-route stage's
repaired database, with ``-allow_congestion`` so that its incremental route goes on. On r4's
database (7 threads, 414 s)::

   global route: overflow 139
   antenna violations on the global route before repair: 919 nets
   diodes: 5783
   antenna violations on the global route after repair: 6 nets

The route stage now writes its database as soon as the detailed route ends, repairs antennas there
only when the route is clean and fewer than 100 nets are left, and writes a final line that the ECO
stage reads. The trial's detailed route was started on 7 threads (62,768 violations in round 0,
40,116 in round 1, nine minutes a round) and then stopped, so that run r5, a clean build of the
same flow with the new synthesis, had the cores; r4 has no routed database.

Next
----

- Done from commit a33a0ce on: the antenna repair is a stage of its own with ``-allow_congestion``,
  and the route stage keeps the converged database before any antenna round.
- The ECO stage, ``make signoff RECORD=1`` from a clean checkout, the views and the schedule table
  follow on run r5 (``runs/r5_layout.rst``).
- Clear the remaining global-route overflow above the south working banks before the next detailed
  route.
