Run r13: main's changes built from an empty build folder
=========================================================

Run r13 is ``make signoff RECORD=1 THREADS=8`` in a fresh clone of a1f3107 with an empty build
folder: the second repair at global route, the cell locks in the antenna and route stages, the ECO's
acceptance rule and ``res_last``'s register, none of which had been built together before. While it
ran, the ECO runs e1 to e5 (``runs/e1_e5_eco_on_routed_layout.rst``) found that a reroute on a
routed layout leaves clock nets open, so the run was stopped twice at the start of its route stage,
the clone brought forward (b182f12 at 10:11, 2d78e01 at 10:18) and ``make signoff`` started again.
Every earlier stage was kept, since its inputs had not changed in content (``make`` reran nothing
before the route stage). Stage times are wall-clock with eight threads beside the ECO probes.

Synthesis to the antenna stage
------------------------------

::

   synth:    56,958 cells (49 s)
   place:    114,716 instances, 623,786 um2 of cells, utilization 47.1% (1,635 s)
   cts:      94 domain roots, 451 leaf drivers (211 s)
   groute:   overflow 0 at the first route (r10: 35), 27 after repair, 34 after the second repair
             ss setup -1.894 ns before repair, -0.112 after balancing and repair, -0.059 after the
             second repair (TNS -0.059); ff hold +0.090 ns
             slew misses on the route: 146 after repair, 118 after the second (3,748 s)
   antenna:  overflow 29; 915 antenna nets before repair, 4 after, 7,021 diodes (412 s)

The first global route has no overflow at all where r10's had 35 in the east channel; the RTL
change (``res_last``) and its new placement are the only differences before that stage.

Detailed route
--------------

The detailed route ran in the route stage of 2d78e01 from 10:18 and converged at 12:42 (144
minutes, 30 rounds)::

   violations by round: 67,583  39,534  36,695  11,639  5,440  3,132  2,325  1,708  1,250  969
                        623  367  319  252  220  168  162  163  102  94  31  18  14  14  14  14  13
                        12  12  0
   detailed route: 0 violations
   antenna violations after the detailed route: 227 nets (r10: 208, r12: 227)

Main then split the detailed route into a stage of its own (``droute``, c4291a4) with the same
``detailed_route`` command, so that the antenna rounds can be redone without it. r13 was stopped in
its first antenna round, the clone brought to c4291a4, and the detailed route's database
(``route/bsd_detailed.odb``) and its count became the ``droute`` stage's output, with the input
hash that ``make`` computed for it; ``make signoff`` then started again at the route stage at 12:52.

The route stage (its antenna rounds, with the clock wires held FIXED and diodes kept off clock
nets) ran from 12:52 to 14:00::

   antenna round 1: 227 nets, 459 diodes, diodes on clock nets removed: 4
                    reroute 6,658 violations to 0 in 17 rounds; 15 nets left
   antenna round 2: 35 diodes, diodes on clock nets removed: 3
                    reroute 2,701 violations to 0; 8 nets left
   final: 0 routing violations, 8 nets with antenna violations (4,066 s)

Sign-off's routing check on that database (``signoff run --only routing -D stage=route``) fails::

   FAIL  routing      4 of 7 items passed, 210 s
         fail opens: 9 of 65487 signal nets open: clock_ram_clock_u_fft_memory_bank0_port0_net
              (clock_ram_clock_u_fft_memory_bank0_port0/X on li1 at 2524.470 676.658 um does not
              reach clock_ram_clock_u_fft_memory_bank0_port0_pin/A), clock_delay_35_net4850, ...
         fail rules/Metal_Spacing/met1: 3, clock_trunk_4_2_net and net2514 at 3926.445 673.235 um
         fail rules/Metal_Spacing/met3: 174, _08147_ and clock_trunk_0_1_net at 782.690 675.852 um

Every open and every spacing miss is on a clock net, so holding the clock wires made the route
stage worse than the probe of its round on r10 without them (one open trunk net, no spacing miss).
Two causes are likely and neither is confirmed: the repair may cut a clock net's wire where it
places a diode, so removing that diode and holding the wire leaves a gap (the opens lie where
diodes on clock nets were removed, near bank 0's port 0 clock root), and the round takes the
non-default rules off every net first, after which the router keeps only the default spacing to
the held wide trunk wires. The ECO runs e3 to e5 held the clock wires without an antenna round and
passed the routing check.

The ECO stage started at 14:00 on this layout. Sign-off's extraction of the route, read by the
ECO, gave::

   ss  setup worst   -0.805 ns  total    -32.972 ns
   ff  hold  worst   -0.118 ns  total     -0.252 ns
   tt  hold  worst   -0.149 ns  total     -0.149 ns

These figures include the open clock nets (their loads see no wire), so they do not measure the
route itself. The ECO's first pass estimated +0.110 ns with 58 cells resized; its routing gate
cannot pass while the route has opens, and the run was stopped during that pass at 14:14. No
sign-off run was made on r13.
