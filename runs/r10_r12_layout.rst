Runs r10 to r12: a clean build of main, long-net detours, and a second repair at global route
=============================================================================================

Run r10 is ``make signoff RECORD=1 THREADS=8`` in a fresh clone of e1b6140 (main: the result
port's field registers, repair margins at global route, and the ECO's acceptance rule below) with
an empty build folder. Runs r11 and r12 are the same command in fresh clones of branches r11 and
r12, each one change on top of e1b6140.

Long nets round the channel (probe on r8)
-----------------------------------------

Sign-off s3 found 5,103 slew misses at ss on nets that the flow's repair had passed at global
route. A probe read r8's final layout with s3's own ss extraction and with the flow's placement
estimates, and measured every routed net against its half-perimeter (``report_wire_length
-detailed_route`` and the pins' positions in OpenROAD)::

   net3711  wire3753/X (buf_12) at (2657, 526) -> wire3752/A at (3385, 456), half-perimeter 799 um
            flow estimate 0.107 pF, 0.36 ns;  sign-off: 0.478 pF, 3.8 kOhm, 1.95 ns
            routed 2,338 um: north to y = 656, west to x = 2,440, down met2 to the south strip
            (y = 34), 820 um east on met1 along the die's edge, back up between the banks
   read_data[57]  _67490_/X (and2_4) -> two loads 510 to 700 um east: estimate 0.100 pF,
            sign-off 0.473 pF; the and2_4 then takes 2.5 ns into the next gate

   nets routed over 300 um                    3,786
   of them over 1.5 x their half-perimeter      812
   over 2 x                                     259
   over 3 x                                      16

Two thirds of net3711's wire is detour, and much of its capacitance is coupling to neighbours that
run beside it in the same strip (up to 76 fF to one neighbour). The global route's overflow sits in the same place: r10's
first global route has 35 overflows, all horizontal, in the channel and the gap between the east
banks (x = 2,500 to 4,000 um, y = 400 to 800 um).

ECO acceptance (probe on r8)
----------------------------

The ECO (``flow/eco.tcl``) now keeps its edits only if the reroute is clean and the placement
legal; otherwise it passes on the last good database and says so. Run on r8's routed database with
the same extraction, it did what r8's ECO had done (RSZ-0074 after 7 resizes and one buffer, the
DRT-1231 retry on ``u_slice.status_records[7]``, 357 violations after the reroute) and then::

   placement check after timing repair: DPL-0033
   timing repair not applied: 357 routing violations, placement illegal; .../route/bsd.odb is
   passed on unchanged

so ``make signoff`` no longer stops there, and the report shows that no ECO was applied.

Run r11: repeated wires cut at 500 um
-------------------------------------

Branch r11 at 7c3e6cf: ``repair_design -max_wire_length 500`` at placement, after the tree and at
global route, so that a repeater stage would stay under 0.75 ns even when routed three times its
length, and one more slew repair on the route after repair.

::

   place:   116,191 instances (r10: 114,661), 636,507 um2 of cells (+2.2%), utilization 47.3%
            repair_design: 1,162 long wires, 6,077 buffers (r10: none counted, 4,553)
   cts:     ss setup -0.092 ns (r10: -0.027)
   groute:  overflow 2,475 at the first route (r10: 35), 2,419 and 2,606 during the balance;
            ss setup -2.779 ns, ff hold -0.122 ns before repair (r10: -1.758, +0.041)

The overflow sits where r10's does, ten to fifty times over: 894 horizontal overflows at x = 3,500
to 4,000 um, y = 400 to 600 um and 856 at y = 600 to 800 um, the channel north of the second
working bank. The 1,524 more buffers raised it in the channel where r10's overflow already sat. The run was
stopped in its global route. Bounding the wire length fixes a symptom of the detours and makes their cause worse.

Run r12: a second repair on the route after repair
--------------------------------------------------

Branch r12 at 9b22196: the global-route stage counts the slew misses on the route that follows its
repair, repairs slew, setup and hold once more on that route and routes again. Its synthesis to
clock-tree stages were taken from r10's build, whose inputs are equal in content, so ``make``
started at the global route (6 threads, beside r10).

::

   groute:  up to the first repair as r10 (overflow 35, 49 after repair; ss setup -0.192 ns)
            slew misses on the route after repair: 103, capacitance 1
            second repair: 418 slew and 2 capacitance misses at the 20% margin, 268 cells resized,
            111 + 11 buffers, 11 hold endpoints
            overflow 38 after the second repair (r10: 49)
            slew misses left on the global route: 76, capacitance 0
            ss setup -0.087 ns (TNS -0.102) (r10: -0.192, -0.587); ff hold +0.099 ns (r10: +0.036)
   antenna: 940 nets before repair, 2 after (r10: 909, 5), 6,468 diodes (r10: 6,814)
   time:    groute 3,710 s, antenna 432 s

The route after the first repair shows 103 slew misses to the flow's estimates where sign-off s3
found 5,103 on r8's routed layout: the global route does not see most of what the detailed route
and sign-off's extraction add, so this change cannot be the whole cure for slew, but it improved
every figure that the global route gives. It is merged into main.

Antenna stage and the floorplan check (probe on r10)
----------------------------------------------------

s3's floorplan check failed on 45 of 353 read-data loads and 5 east-end cells outside their
region. ``scripts/check_floorplan.tcl`` on r10's stage databases places the cause in the antenna
stage::

   place, cts, groute:  352 read-data loads fixed within 30 um (0 beyond); both end regions pass
   antenna:             354 loads, 27 beyond: 25 capture registers changed from FIRM to PLACED
                        by the repair's legalizer, and 2 diodes; 1 east-end cell outside

The antenna stage now locks every cell while the diodes are placed and gives each its status back
afterwards (0269415). Run on r10's global-route database with that change::

   antenna violations on the global route: 909 nets before repair, 5 after (as r10)
   diodes: 6,572 (r10: 6,814); global route overflow 50 (as r10)
   FAIL  every SRAM read-data load fixed within 30.0 um of its pin (354 loads, 2 beyond)
         u_ring.bank0.macro/dout0[1] load ANTENNA_431 37.4 um away
         u_ring.bank0.macro/dout0[24] load ANTENNA_432 18.7 um away
   pass  west end units inside their region (1342 named cells, 0 outside)
   pass  east end units inside their region (2669 named cells, 0 outside)

Two diodes on read-data nets remain outside the check: one lies 37.4 um from its pin, and neither
is fixed. The change is in main but was not part of r10 or r12.
