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
     - bench ``test=reset_core``; four-state simulation
   * - R3
     - A one-sided reset resets a toggle on the far side too, so the core never
       reloads its configuration.
     - serious
     - Acknowledge follows request on the core side, the core loads after its
       own reset, and a ring reset returns both sides to the reset values.
     - bench ``test=reset_core``, ``test=registers``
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
     - bench ``test=result_port``
   * - R6
     - A configuration torn by a write during a copy, or a commit lost by a
       second toggle while busy.
     - minor
     - Committed set frozen until acknowledged; a held commit is shown pending.
     - bench ``test=registers``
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
     - A lag-520 peak in the 2,560 samples before the crossing rejects the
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
     - bench ``test=reset_dfe``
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
       they miss.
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
