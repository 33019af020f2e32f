Design review
=============

The plan was reviewed twice before the RTL was written, from the requirements
and the plan alone, by working concrete cases through it. The table keeps each
finding with its failing case, its severity, the fix now in the specification,
and the run or check that covers it. Bench runs are named by their plusargs in
``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The SRAM drives read data unknown 1 ns after the rising edge and Liberty
       has only the falling-edge arc, so a capture register clocked 1 ns late
       latches X while STA shows 5.5 ns of hold slack.
     - serious
     - The ``ram_clock`` group holds each macro's clock pin and its capture
       registers within 0.15 ns.
     - schedule check of routed arrivals; gate-level simulation with the macro
       model (signoff ``gatesim``)
   * - R2
     - Unwritten ring words (power-up, scan, a core reset in traffic) enter the
       running sums, leaving a lasting offset and false detections.
     - serious
     - Samples before index 0 and stored values before index 2048 count as
       zero, so the sums are exact from the restart; threshold tests wait for
       full windows.
     - bench ``test=config`` (core reset alone in traffic, then the case's
       record), ``test=reset_sweep`` (resets from a random state); four-state
       simulation
   * - R3
     - A one-sided reset resets a toggle on the far side too, so the core never
       reloads its configuration.
     - serious
     - Acknowledge follows request on the core side, the core loads after its
       own reset, and a ring reset returns both sides to the reset values.
     - bench ``test=config`` (whose first part is the ring run) and
       ``test=reset_sweep`` (which ends with the front-end reset run), each
       with a ring reset alone after which the core must load the reset values
   * - R4
     - Main path at 2000 and echo at 152: by index the echo is earlier and is
       taken as the main path.
     - serious
     - Earlier is cyclic, ``(b - a) mod 2048 < 1024``.
     - bench ``test=echo_wrap``
   * - R5
     - A core reset cuts a record and the consumer misframes every later one.
     - serious
     - ``res_last`` closes only whole records and the header carries a fixed
       code; the consumer frames by ``res_last``.
     - bench ``test=result`` (a record cut after two words)
   * - R6
     - A configuration torn by a write during a copy, or a commit lost by a
       second toggle while busy.
     - minor
     - Committed set frozen until acknowledged; a held commit is shown pending.
     - bench ``test=config`` (three commits during a transform, a write
       while busy), ``test=holdoff`` (a commit held during a bootstrap);
       both write every working register after a commit and before a core
       reset's reload, and the next record must follow the commit
   * - B1
     - SRAM address and mask pins allow 40 ps of slew, which no register meets.
     - serious
     - A strong inverter within 20 um of each pin, fed by the register at the
       macro; any pin that still misses is listed with its measured slew.
     - signoff ``electrical``; floorplan check
   * - B2
     - With the grid fed only at the strap ends, eight 1.6 um straps drop
       about 58 mV against the 36 mV limit.
     - minor
     - About 30 um of met5 per net, fed at the west and east ends.
     - signoff ``ir`` with those sources
   * - B3
     - A 16 x 16 complex product with plain partial products needs about 10 ns
       at the slow corner.
     - minor
     - Radix-4 Booth partial products in the first of two stages.
     - placed timing at the slow corner
   * - B4
     - A met4 clock trunk would cross about 60 met4 straps.
     - minor
     - The trunk runs on met3.
     - routing check, clock report
   * - O1
     - The first signaling window placed 3,072 samples after the sync window
       starts 504 samples early.
     - serious
     - First signaling window 3,576 samples after the sync window, later ones
       3,072 apart.
     - bench ``test=workload``
   * - O2
     - Two largest samples taken from one lobe instead of two paths, so the
       choice flips as one path fades.
     - serious
     - Only local maxima enter the pair of largest peaks.
     - bench ``test=two_paths``
   * - O3
     - The copy's first read loses to the writer, or derotates with a stale
       angle.
     - serious
     - The window is fixed at the candidate and the writer waits for the copy.
     - bench ``test=workload``
   * - O4
     - A signaling symbol taken as the sync symbol when the stream starts in
       the middle of a bootstrap.
     - serious
     - A lag-504 peak in the 2,576 samples before the crossing rejects the
       candidate.
     - bench ``test=mid_start``
   * - O5
     - Multiply-then-add butterflies do not fit decimation in frequency.
     - minor
     - Both transforms use ``a + W*b``, ``a - W*b`` in the orders of the
       specification.
     - unit comparison with the model; bench ``test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A front-end reset alone loses samples between two signaling symbols, so
       the next window opens late in the signal and a wrong signaling value is
       reported as good.
     - serious
     - The synchronized front-end reset ends the bootstrap without a record
       and restarts the sample index, sums and search.
     - bench ``test=reset_sweep``, whose last part is the front-end reset run
   * - S2
     - A steady echo near the echo ratio flips the main path between symbols,
       so a signaling value is off by the echo delay.
     - serious
     - Signaling symbols whose peak spacing matches the sync symbol's take the
       sync symbol's choice.
     - bench ``test=steady_echo``
   * - S3
     - A fixed 4-bit stored sample is zero at low input level, or makes the
       metric follow the level.
     - serious
     - The stored value is scaled by the running power and the metric is
       normalized by the stored values' power too.
     - bench ``test=low_level``
   * - S4
     - The writer overwrites the sync window's oldest sample before a decision
       can be known.
     - serious
     - The window is fixed at the candidate as ``n_c - 2043`` to ``n_c + 4``;
       the writer may not pass it before the copy reads it.
     - bench ``test=workload``
   * - S5
     - Two equal neighbouring samples both enter as peaks and push out the main
       path.
     - minor
     - A peak must exceed its earlier neighbour and equal or exceed its later
       one.
     - model test of the tie rule

Floorplan review
----------------

The floorplan of the specification's Floorplan section (ring rows turned,
end units fenced, capture registers beside their pins) was read against the
requirements by a reviewer who had no part in it, from the documents, the
flow scripts and the floorplan database of run r3. The placement of run r3
ran while the review was read, and its findings were applied before the
clock tree.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The clock stage legalizes with plain ``detailed_placement``, so the
       tree's buffers for the 3,888 flops in the two exclusive fences,
       among them the trunk root at the west edge, are carried out of the
       fences by up to 586 um.
     - serious
     - Every legalization goes through ``legalize``, which adds new cells
       inside a fence to its group and sets the padding.
     - floorplan check of fence membership on the placed and final
       databases
   * - F2
     - 255 nets of 3.6 to 4.7 mm join detection control in the west end to
       the result port, Zadoff-Chu generator and peak tracker in the east end,
       with about 2 to 3 ns of buffered transport at ss, and they run through
       the centre channel.
     - moderate
     - Kept as planned (detection control in the west). The paths are judged
       at global route; a register stage at the receiving end is the fix if
       they miss. They missed in sign-off s2 on run r6 (setup -0.913 ns on 32
       endpoints from ``u_detect.record_timing`` to ``u_result.entry``), and
       the result port now registers the 108 record-field bits from
       detection control in the cycle of ``record_valid`` (run r9).
     - signoff ``slack``; global-route congestion map
   * - F3
     - The fences are 8% and 20% full, and at density 0.40 the other cells
       can again pack the centre channel, about 40% beside the working banks
       against r2's 50%.
     - moderate
     - Kept at 0.40: the site of padding on every cell brings the cell area
       in the channel to about a third, against r2's half with no padding.
       Judged at global route and in the detailed route's first rounds.
     - run r3 global route and detailed route
   * - F4
     - The exclusive west fence keeps the correlator out of the west end,
       where the plan allowed it.
     - minor
     - The specification places the correlator in the ring cluster's
       channel.
     - specification, Floorplan
   * - F5
     - 47 ``ring_out_`` nets run 4.7 mm from the ring slice to the east edge.
     - minor
     - Counted with F2; their budget leaves 20 ns.
     - signoff ``slack``
   * - F6
     - The fence boxes were built from the margin (10.0 um) and not from the
       snapped core (10.12, 10.88), so they reached beyond the core.
     - minor
     - The boxes are taken from the core area.
     - floorplan report
   * - F7
     - A comment gave port 0 of a ring bank the window copy's reads, which use
       port 1.
     - minor
     - Corrected.
     - none needed

Macro row offset review
-----------------------

The change of commit ebbbdab (macro top edges 0.2 um above a multiple of the
6.9 um global-route cell instead of 0.8 um, no met3 adjustment at global route,
the global route's markers removed before each route) was read against the
requirements by a reviewer who had no part in it. We read the flow scripts, the
SRAM LEF, the record of global-route trials t0 to t4 on run r5's antenna
database, and the floorplan, power grid and global placement databases of run
r7 beside those of r5. The placement of r7 ran while the review was read, so
its timing after repair was not seen.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R7-1
     - With this commit's settings on r5's placement (trial t2) the router
       reports an overflow of 2, but its per-layer grid holds 11 met3 wires on
       10 tracks in 18 gcells. Eight are in the working channel (x = 3,484 to
       3,947 um), nine in the ring channel beside the ring-bank gap (x = 1,200
       to 1,339 um) and one at the east edge of ring bank 3 (x = 2,118 um,
       y = 876 um), and met4 is 3 over. With no
       reserve these guides take every met3 track there. Run r2, at 0.05 and
       four rounds, left 53 met3 violations, all in the centre channel and 48
       of them at x = 3,000 to 4,000 um. The ring channel's met3 excess (11,
       9, 9 and 10 in t0, t1, t2 and t4) is moved by neither fix and is
       missing from the congestion record's table.
     - moderate
     - Kept at 0, since 0.05 leaves 21 overflows with the new offset (t1) and
       met1 at 0.30 (t3, no overflow) takes back the met1 that r2's 5,988 met1
       violations needed for pin access. If met3 violations stay in the
       channel, the horizontal demand there is to be cut, not the reserve.
     - r7 global route (per-layer overflow in both channels) and detailed
       route (met3 violations in the channel by round)
   * - R7-2
     - The met3 tracks lie at y = 0.34 + 0.68k um. Before the change the 16
       met3 pins on the side edges of each north-row macro (port 0's clock,
       select, write enable and seven address bits, port 1's select and five
       address bits, 64 pins in all) were centred within 0.01 um of a track.
       Moved 0.6 um down they are 0.09 um off, more than the 0.04 um that a
       0.30 um wire has inside the 0.38 um pin. The south row goes from 0.29
       to 0.31 um off. The old comment's "where the macro pins meet the
       router's grid" therefore held for the north row only. The router's pin
       access on r7's fixed cells still finds a planar access point for every
       macro pin (1,882 points, none missing, against 1,668 on r5), and r4's
       south row at 0.29 um off routed to no violations, so no failure is
       shown.
     - minor
     - None needed for access. If on-track side pins are wanted, offsets of
       0.51 um for the south row and 0.11 um for the north row put every side
       pin within 0.01 um of a track and keep the obstruction 0.11 and 0.51 um
       under the gcell line (computed, not routed).
     - r7 detailed route, pin access and violations at the macros' side edges
   * - R7-3
     - The comment and the commit give the macro's obstruction as ending
       0.58 um inside its edge. The LEF's OBS on met1 to met4 ends at 415.92 of
       416.54 um, 0.62 um inside, so r5's tops reached 0.18 um into gcell row
       75 and the new offset leaves 0.42 um below the line. The comment's
       "cell row above" is the global-route cell row, which holds no
       standard-cell row (the first row above the south macros starts at
       524.96 um).
     - minor
     - The comment gives 0.62 um and names the global-route cell row.
     - none needed
   * - R7-4
     - The floorplan check holds each top edge to ``macro_top_offset`` modulo
       6.9 um, whatever that value is, so an offset of 0.62 um or more (0.8 um
       again) passes while the obstruction crosses the gcell line. The 6.9 um
       is the global router's default cell (``GCELLGRID ... STEP 6900`` in
       r4's route log) and is set nowhere in the flow.
     - minor
     - The check also requires the offset to be below the obstruction inset,
       read from the macro master's obstructions.
     - floorplan check in CI
   * - R7-5
     - The Floorplan section of the specification gives the rows and gaps but
       not where the macro rows sit against the global-route cell, nor that
       met3 keeps no reserve, although the gap sizing cites the adjustments
       and the remaining overflow is in the channel's horizontal capacity. A
       later change of strip height or macro could bring back r5's closed
       edge unseen.
     - minor
     - Two sentences. "The macro rows' top edges sit 0.2 um above a multiple
       of the 6.9 um global-route cell, so that the macro's obstruction, which
       ends 0.62 um inside its edge, stays below the cell line and the pin row
       keeps its vertical capacity." Beside the gap sizing, "met1 keeps a
       reserve of 0.35 and met3 none, so the channel has about 2.4 free
       horizontal tracks per micron at a strap column."
     - specification, Floorplan

The rest held as measured. The die (4,744.66 x 1,355.52 um), the core (10.12,
10.88 to 4,734.32, 1,343.68 um) and the utilization (44.4% in the floorplan
report, 45.66% as the floorplan check counts it) are those of r5. Every macro
keeps its x and orientation and sits 0.6 um lower (tops at 517.70 and
1,249.10 um), so the gaps, the 314.86 um channel and the tracks through each
gap and across each channel mouth are unchanged. The floorplan has the same
1,754 rows, none shorter than 14 um (the narrowest is 90.16 um), and 52,742
taps with a tap in every row. The rows stop 5.68 to 7.54 um from the macros,
outside the 5 um halo. The power grid has the same 14 VDD and 10 VSS met5
straps and the same via counts, and each macro reaches each supply through
6 met4-to-met5 vias on 3 straps, as before, with every shape connected. The
352 capture registers keep their sites and lie at most 15.08 um from their
pins (limit 30 um). 170 pin drivers keep their sites, and 6 side-pin drivers
sit one or two rows lower, at most 13.97 um from their pins (limit 20 um). The
9 registers behind the drivers that moved are at most 12.15 um from their
inverters, and the largest such distance stays 15.25 um. At r7's global placement, with
ideal clocks and placement parasitics, the worst setup slack at ss into the
capture registers is 4.99 ns and into the macros' inputs 9.95 ns, against 4.99
and 10.01 ns on r5, and the worst hold at ff into the macros is 0.19 ns on
both. These rest on the typical-only SRAM model and are estimates. The
floorplan check passes all 110 checks on r7's global placement. The marker
fix removes only the global route's markers. The one category in r5's
global-route and antenna databases is "Global route" (source GRT, 89 and 126
markers), and nothing is left once it is removed. Trial t3's settings routed
again with the fix report an overflow of 0 and write no report, where t3
printed the stale 132. With met3 at 0 the router also kept the clock trunk's
wide-wire rule on all but one net (GRT-0273 on 3 nets in t0 and t1, 1 in t2).

R7-3 to R7-5 were applied in the commit after ebbbdab, which changes comments,
the specification and the floorplan check only. The check's new item on each
macro's obstruction fails on r5's global placement for all eight macros and
passes on r7's. R7-1 and R7-2 wait for r7's routes.
