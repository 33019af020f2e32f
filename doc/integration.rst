Integration notes
=================

``bsd`` is a hard block of 4744.66 x 1355.52 um for the receiver chip. It sits between the tuner's
digital front end to the north and the OFDM demodulator to the south, takes its register ring in on
the west edge and passes it on at the east edge. These notes give the chip's top owner what the
block needs from the chip and what the hand-off views contain.

Every figure below names the run that made it. Layout figures come from run r2 (RTL 348c93d, final
database ``build/bsd/final/``), which is routed but not clean. The router left 7,282 violations
(``runs/r2_first_layout.rst``), so its parasitics, and every timing figure drawn from them, are
estimates. We renew every r2 figure from the release layout. The pin order, the macro orientation
and so the clock arrivals are expected to move with the next layout.

Hand-off views
--------------

``make handoff`` writes the views from the final database into ``build/bsd/handoff/``. Each
Liberty view and its SPEF come from an OpenROAD session with that corner alone loaded.
``make handoff-views`` copies the abstract and the two Liberty views into ``handoff/``, where they
are committed, and sign-off compares the committed copies with a fresh build.
``make check-views`` times a wrapper around the block on each Liberty view with the abstract, and
compares every port's figures and each clock's insertion delay with the block's own timing.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``bsd.gds``
     - layout with the eight SRAM macros' layout merged
   * - ``bsd.lef``
     - abstract: outline, signal pins, supply pins on met5, obstructions (committed)
   * - ``bsd_ss.lib``, ``bsd_ff.lib``
     - timing models at ``sky130_fd_sc_hd__ss_100C_1v60`` and ``ff_n40C_1v95``, from the
       functional constraints without driving cells on the ports (committed)
   * - ``bsd.v``, ``bsd_power.v``
     - final netlist without and with supply pins; taps, fill and decap left out
   * - ``bsd_ss.spef``, ``bsd_ff.spef``
     - parasitics with the kit's maximum and minimum RC rules, as sign-off extracts them
   * - ``func.sdc``, ``shift.sdc``
     - constraints of each mode; both source ``/opt/signoff/sdc.tcl`` for the mean clock arrival
   * - ``hold_area.rpt``
     - hold buffers against their budget of 8% of standard-cell area

       .. hold area: begin

       Run r2: 70 cells, 701 um2, 0.11%.

       .. hold area: end

On r2 the check passed at both corners within its tolerance of 5 ps. Per corner it compared 171
setup and 166 hold figures, 182 latest and 182 earliest clock-to-output figures and 6 insertion
delays, and the largest difference was 0.3 ps. It was
seen to fail on a copy of the ss view in which one setup arc of ``dfe_valid`` was 1 ns short.

.. view check: begin

.. view check: end

The Liberty views model the functional mode only. Shift timing at the top needs the netlist with
its SPEF and ``shift.sdc``.

The views carry no on-chip variation, because ``write_timing_model`` sets the derates aside. A top
derate on the ``bsd`` instance scales the clock-to-output arcs, but not the setup and hold arcs.
With the block's own 5% derates on r2, the setup figures grow by up to 0.48 ns at ss and 0.16 ns at
ff, and the hold figures by up to 0.33 ns at ss and 0.13 ns at ff. The top must add that margin to
the block's port checks until the views carry it.

Outline and pins
----------------

The outline is 4744.66 x 1355.52 um, fixed at RTL freeze. Signal pins sit on the die edge, on met3
on the west and east edges and on met2 on the north and south edges. The pin order is the pin
placer's, so bits of one bus are not in sequence, and the abstract is the reference.

.. pins by edge: begin

.. table:: Pins by edge, run r2

   ====== ===== ===== ====================== ============= ===================================
   Edge   Layer Pins  Span (um)              Pin (um)      Ports
   ====== ===== ===== ====================== ============= ===================================
   west   met3  73    y = 616.4 to 1334.5    0.8 x 0.3     ``ring_in_*``, ``clk_core``,
                                                           ``clk_ring``, resets of core and
                                                           ring, ``scan_*``, ``test_mode``
   north  met2  27    x = 2060.6 to 2120.4   0.14 x 0.485  ``dfe_*``, ``clk_dfe``,
                                                           ``rst_dfe_n``
   south  met2  35    x = 4089.2 to 4167.4   0.14 x 0.485  ``res_*``
   east   met3  47    y = 630.7 to 724.5     0.8 x 0.3     ``ring_out_*``
   ====== ===== ===== ====================== ============= ===================================

.. pins by edge: end

.. pin order: begin

``clk_core`` has a pin of 0.3 x 2.0 um. The order along each edge in run r2, west and east from
south to north, north and south from west to east::

   west   ring_in_data[18] scan_out[0] ring_in_addr[6] rst_ring_n ring_in_data[25] ring_in_data[10]
          ring_in_addr[10] scan_out[2] ring_in_data[7] ring_in_data[28] ring_in_data[19]
          ring_in_data[14] ring_in_data[0] ring_in_addr[5] ring_in_addr[11] scan_out[9] scan_out[5]
          scan_out[1] ring_in_write ring_in_data[8] ring_in_data[4] ring_in_data[2] ring_in_data[26]
          ring_in_data[22] ring_in_addr[3] ring_in_data[15] ring_in_data[11] ring_in_addr[8]
          ring_in_addr[4] ring_in_data[9] clk_core ring_in_addr[0] ring_in_data[24] ring_in_addr[1]
          ring_in_addr[2] scan_out[3] ring_in_data[3] ring_in_data[17] ring_in_addr[7] ring_in_addr[9]
          ring_in_data[30] ring_in_data[1] ring_in_data[12] ring_in_data[13] rst_core_n
          ring_in_data[16] ring_in_data[29] scan_out[4] scan_out[6] ring_in_data[20] ring_in_data[21]
          ring_in_data[23] ring_in_data[5] scan_out[7] ring_in_data[27] ring_in_done ring_in_data[31]
          ring_in_data[6] scan_out[8] ring_in_valid test_mode clk_ring scan_en scan_in[9] scan_in[8]
          scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]
   north  clk_dfe dfe_q[9] dfe_i[11] dfe_i[7] dfe_i[3] dfe_i[0] dfe_q[8] dfe_q[4] dfe_q[1] dfe_q[0]
          dfe_i[10] dfe_i[4] dfe_i[1] dfe_q[2] dfe_valid dfe_i[8] dfe_q[6] dfe_i[2] dfe_i[5] dfe_q[11]
          dfe_q[7] rst_dfe_n dfe_i[6] dfe_i[9] dfe_q[10] dfe_q[3] dfe_q[5]
   south  res_data[9] res_valid res_data[29] res_data[14] res_data[25] res_data[11] res_data[30]
          res_data[20] res_data[22] res_data[7] res_data[26] res_data[28] res_data[12] res_data[31]
          res_data[18] res_data[6] res_data[5] res_ready res_data[10] res_data[1] res_data[16]
          res_data[19] res_data[21] res_data[24] res_data[27] res_data[2] res_data[4] res_data[8]
          res_data[0] res_data[13] res_data[15] res_data[3] res_data[17] res_data[23] res_last
   east   ring_out_addr[0] ring_out_data[8] ring_out_data[3] ring_out_data[2] ring_out_write
          ring_out_data[24] ring_out_data[22] ring_out_data[20] ring_out_data[18] ring_out_data[6]
          ring_out_data[15] ring_out_data[14] ring_out_data[21] ring_out_data[11] ring_out_data[10]
          ring_out_data[0] ring_out_addr[8] ring_out_data[17] ring_out_addr[6] ring_out_data[25]
          ring_out_data[4] ring_out_addr[2] ring_out_addr[11] ring_out_data[28] ring_out_addr[1]
          ring_out_addr[5] ring_out_done ring_out_data[12] ring_out_data[16] ring_out_addr[3]
          ring_out_data[23] ring_out_data[27] ring_out_data[30] ring_out_data[5] ring_out_data[31]
          ring_out_addr[10] ring_out_addr[4] ring_out_addr[9] ring_out_data[13] ring_out_data[19]
          ring_out_data[29] ring_out_data[9] ring_out_addr[7] ring_out_data[1] ring_out_data[7]
          ring_out_data[26] ring_out_valid

.. pin order: end

Clocks
------

Each clock has one entry point and its own tree inside the block. The insertion delay is measured
from the clock pin to every register and macro clock pin, with an ideal edge at the pin. The views
give the range without on-chip variation as their clock-tree arcs. The figures with the block's
own 5% derates are given beside them, with the mean arrival at the registers that the port budgets
count from (with the derates, midway between early and late, macros left out). Entry positions are
in um.

.. clock insertion: begin

.. table:: Clock entry points and rising-edge insertion delay (ns), run r2

   ======== ====== =========== =========== =========== ===== =========== =========== =====
   Clock    Period Entry       ss, view    ss, OCV     mean  ff, view    ff, OCV     mean
   ======== ====== =========== =========== =========== ===== =========== =========== =====
   clk_core 12.5   west, met3, 3.296-4.519 3.131-4.745 4.221 1.218-1.695 1.157-1.780 1.566
                   y = 677.6
   clk_dfe  20.345 north,      1.232-1.267 1.170-1.331 1.251 0.463-0.478 0.440-0.502 0.471
                   met2,
                   x = 2060.6
   clk_ring 50.0   west, met3, 2.148-2.372 2.041-2.490 2.285 0.789-0.868 0.750-0.911 0.840
                   y = 740.9
   ======== ====== =========== =========== =========== ===== =========== =========== =====

.. clock insertion: end

The wide ``clk_core`` range is the skew schedule below, not skew among its flops, which lie within
0.475 ns of each other at ss (run r2, ``make check-schedule``). The three clocks are asynchronous
to each other, and the block times every crossing itself, so the top needs no relation between
them. In shift mode all three run at 40 ns. The insertion delay is over the specification's
3.5 ns at ss (``signoff/pending``), so the top tree must allow for the figures above.

Skew schedule
-------------

``clk_core`` is deliberately skewed for three groups inside the block (``doc/skew_schedule.rst``).
Targets are offsets from the mean arrival of the unscheduled flops at ss with 5% OCV. The top sees
them only through the clock-tree range and the port arcs, and needs to balance nothing against
them.

.. group latencies: begin

.. table:: Group latencies at ss, late rising edge, run r2 (``make check-schedule``)

   =========== ======= ============= ============= =========================================
   Group       Offset  Target (ns)   Routed (ns)   Sinks
   =========== ======= ============= ============= =========================================
   flops       \-      \-            4.056-4.531   6,855 unscheduled registers, mean 4.311
   ram_clock   -0.80   3.511         3.398-3.865   macro clock pins and read capture registers
   acc_loop    -0.50   3.811         3.847-3.942   the correlator's running sums
   peak_loop   +0.00   4.311         4.277-4.303   the peak tracker's loop registers
   =========== ======= ============= ============= =========================================

.. group latencies: end

These arrivals come from the flow's own extraction with the kit's nominal rules. With the hand-off
SPEF, which takes the maximum RC rules at ss, the latest sink arrives at 4.745 ns instead of
4.531 ns.

Port budgets
------------

The budgets stand in ``constraints/func.sdc`` and ``constraints/shift.sdc``. Each counts from the
mean arrival of its clock at the block's registers (``at_mean_arrival``), not from the clock pin,
so at the pin the mean of the table above is to be added. Both modes keep the same budgets, and in
shift every clock is 40 ns.

.. table:: Port budgets, both modes (ns)

   ======================================= =========== =============== ================
   Ports                                   Clock       Input min, max  Output min, max
   ======================================= =========== =============== ================
   ``dfe_i``, ``dfe_q``, ``dfe_valid``     clk_dfe     1.0, 8.1        \-
   ``res_ready``                           clk_core    0.5, 5.6        \-
   ``res_data``, ``res_valid``,            clk_core    \-              0.5, 5.6
   ``res_last``
   ``ring_in_*``, ``ring_out_*``           clk_ring    0.0, 20.0       0.0, 20.0
   ``scan_in[7:0]``, ``scan_out[7:0]``     clk_core    1.0, 8.0        0.0, 8.0
   ``scan_in[8]``, ``scan_out[8]``         clk_dfe     1.0, 8.0        0.0, 8.0
   ``scan_in[9]``, ``scan_out[9]``         clk_ring    1.0, 8.0        0.0, 8.0
   ======================================= =========== =============== ================

Every input is constrained with a ``sky130_fd_sc_hd__buf_2`` driver and every output with a load of
10 fF, and inputs are held to the design limit of 0.75 ns of transition. The resets have no budget
against a clock (see below). ``scan_en`` and ``test_mode`` are held by case analysis in each mode.

The views give the block's side of these budgets relative to the clock pin. The worst figures of
each group, without OCV, are:

.. table:: Port figures of the views (ns), run r2

   ======================================= ============== ============== ============== ==============
   Ports                                   Setup ss       Hold ss        Setup ff       Hold ff
   ======================================= ============== ============== ============== ==============
   ``dfe_*``                               4.039          0.619          1.060          0.270
   ``res_ready``                           0.821          2.181          -0.055         0.892
   ``ring_in_*``                           5.308          1.226          1.565          0.412
   ``scan_in[7:0]``                        -2.667         3.165          -1.013         1.237
   ``scan_in[8]``                          0.458          -0.169         0.159          -0.044
   ``scan_in[9]``                          -0.253         0.570          -0.105         0.205
   ======================================= ============== ============== ============== ==============

.. table:: Clock to output of the views (ns, no load at the pin), run r2

   ======================================= ============== ==============
   Ports                                   ss, latest     ff, earliest
   ======================================= ============== ==============
   ``res_data``, ``res_valid``,            6.956          2.332
   ``res_last``
   ``ring_out_*``                          5.544          1.634
   ``scan_out[7:0]``                       6.327          2.116
   ``scan_out[8]``                         3.750          1.272
   ``scan_out[9]``                         4.840          1.678
   ======================================= ============== ==============

A view has one clock-to-output table per arc, the latest arrival. On r2 the block's earliest
arrival at every output equals it within 0.3 ps, so the table also serves hold.

Resets
------

The three resets are active low, asserted asynchronously and released through a reset
synchronizer in each clock domain that they reach (``doc/specification.rst``, Resets). They are
independent and may be asserted and released in any order. The minimum lengths count cycles of the
slowest clock that each reset reaches, so those clocks must run while it is asserted. The top
should hold all three from power-up until the clocks run, and then for at least these lengths.

.. table:: Resets

   ============== ======= ================= ============= ========================================
   Reset          Edge    Clocks reached    Minimum       Clears
   ============== ======= ================= ============= ========================================
   ``rst_core_n`` west    clk_core, clk_dfe 100 ns        every ``clk_core`` register and both
                                                          sides of the sample FIFO
   ``rst_dfe_n``  north   clk_dfe, clk_core 100 ns        the sample FIFO; ends the current
                                                          bootstrap
   ``rst_ring_n`` west    clk_ring          200 ns        the ring slice
   ============== ======= ================= ============= ========================================

A reset ends for the logic behind a port at the second rising edge of that port's clock after the
reset rises, and the first transfer taken is the one at the third edge (``doc/interface.rst``).
The block bounds each raw reset at 12.5 ns from its pin to the synchronizers and has no hold or
removal check on it. The views turn that bound into recovery arcs against the clock pin (setup
figures -2.963 ns for ``rst_core_n`` against ``clk_core`` at ss, -1.217 ns for ``rst_ring_n``); the
top may keep the 12.5 ns bound instead.

Scan
----

Scan has ten chains, each from ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses clocks. In
shift mode ``scan_en`` and ``test_mode`` are 1 and every clock runs at 25 MHz. ``test_mode`` makes
the clock gates pass the clock. In functional use both are 0, and ``scan_out`` shows the last flop
of each chain, which has no meaning.

.. scan chains: begin

.. table:: Scan chains, run r2 (``build/bsd/place/scan_chains.rpt``)

   ========= ========== ======
   Chains    Clock      Flops
   ========= ========== ======
   0 to 7    clk_core   933 each
   8         clk_dfe    203
   9         clk_ring   296
   ========= ========== ======

.. scan chains: end

A full load takes 933 shift cycles. The scan shift simulation of sign-off run s1 passed through
all ten chains on r2's netlist.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V. Its grid has met1 rails, vertical met4
straps and ten horizontal met5 straps per net, 3.0 um wide, which also reach the macros' met4
supply pins. Each met5 strap ends in a supply pin 10 um long at the west and east edges, 20 pins
per net, and the chip's met5 straps must continue them there.

.. supply pins: begin

.. table:: Supply pins on met5, x = 0 to 10 um and 4734.66 to 4744.66 um, run r2

   ====== ========================================================================
   Net    Strap centres, y (um)
   ====== ========================================================================
   VDD    110.5, 246.5, 382.5, 518.5, 654.5, 790.5, 926.5, 1062.5, 1198.5, 1334.5
   VSS    42.5, 178.5, 314.5, 450.5, 586.5, 722.5, 858.5, 994.5, 1130.5, 1266.5
   ====== ========================================================================

.. supply pins: end

The grid must be fed at both ends of every strap. Sign-off feeds it only there and measured a
static drop of 1.88% on VDD (33.8 mV) and 1.81% on VSS (sign-off run s1 on r2, 143.5 mW on the
workload with 6 mW for each SRAM). Those figures are estimates, because the SRAM's power comes from
its typical view and the limits' 6 mW. The block is held to the whole 2% from its own pins, so as
built it takes 1.88 of the 2%, and the chip grid's drop up to the strap ends adds to it. With a
chip-wide limit of 2% per rail that leaves the chip 0.12% (2.2 mV). The split between the levels is
not settled yet.

Keep-outs and routing
---------------------

The block routes signals on met1 to met4 and uses met4 and met5 for its grid. The abstract blocks
every layer from the wells to met5 over the whole outline, so the top places no cell and routes no
wire or via over the block. The top reaches each signal pin from outside the outline on the pin's
own layer, and joins the supply pins with its own met5 straps at the west and east edges. The
block's rows stop 10 um inside its edges, so the top needs no halo of its own beyond the outline.

Estimates
---------

- The SRAM macros have a typical view only, used at every corner (with 10% derates in the block's
  own timing). No port path passes through a macro, since every macro pin is driven from or
  captured into a register beside it. The macros enter the views only through their clock pins'
  capacitance at the ends of the tree, so the ``ram_clock`` latency and the low end of the
  ``clk_core`` range are estimates. The block's own slack on SRAM paths, its power and its IR drop are estimates.
- Every r2 figure rests on a route with 7,282 violations left.
- The views carry no on-chip variation (see above).
