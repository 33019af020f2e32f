Power on the workload, run r2
=============================

Sign-off run s1 gave 143.5 mW for the routed layout of run r2 on the workload bench, against the
plan's 73 mW (48 mW for the eight SRAMs and about 25 mW of logic). The power check's items and
figures in ``report.json`` read::

   total       143.5 mW on the run test=workload,seed=1, mode func, corner tt_025C_1v80
   annotated   100 % (at least 95), of 228642 pins
   internal_power_mw 73.676    switching_power_mw 21.703     leakage_power_mw 0.142
   clock_power_mw 23.929       sequential_power_mw 24.733    combinational_power_mw 11.299
   macro_power_mw 83.559

We repeated the sign-off's own calculation in OpenSTA on ``build/bsd/final/bsd.odb`` (the same file
as the sign-off's ``layout/final.odb``). We used the typical Liberty and the SRAM Liberty that the
sign-off read, its tt extraction (``parasitics/tt_025C_1v80.spef``), its port loads and the
activity that it took from the workload bench on the final netlist (``activity/activity.tcl``,
7.7 ms simulated, clocks at 12.5, 20.345 and 50 ns). That activity comes from a simulation without
cell delays. ``report_power`` gives 95.52 mW, the sign-off's per-instance figures agree to the
last digit, and the sign-off adds 6 mW to each SRAM (``macro_mw`` in the limits), which brings the
total to 143.52 mW. Every figure below is from run r2 and sign-off run s1 at tt, 25 C, 1.8 V.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - SRAM macros, from their Liberty
     - 8
     - 35.35
     - 0.07
     - 0.14
     - 35.56
   * - SRAM macros, 6 mW each added by the limits
     - 8
     -
     -
     -
     - 48.00
   * - clock tree ``clk_core``
     - 1,332
     - 10.99
     - 12.33
     - 0.00
     - 23.33
   * - clock tree ``clk_dfe``
     - 21
     - 0.17
     - 0.15
     - 0.00
     - 0.32
   * - clock tree ``clk_ring``
     - 39
     - 0.13
     - 0.16
     - 0.00
     - 0.28
   * - registers
     - 7,983
     - 23.48
     - 1.25
     - 0.00
     - 24.73
   * - combinational logic
     - 53,788
     - 3.56
     - 7.74
     - 0.00
     - 11.30
   * - total
     -
     - 73.68
     - 21.70
     - 0.14
     - 143.52

The clock tree is every cell whose output carries a clock, as the sign-off groups it. Its
switching column holds the clock nets, sink pins included. Register internal power includes
the clock pin of each flop. Leakage of the standard cells is under 0.001 mW in the typical
Liberty.

Registers and logic by unit. Flat names keep the unit only on registers and macros, so we gave each
combinational cell to the units of the registers, macro pins or ports in its fanout cone, across
buffers. Cells whose cone reaches several units carry 0.32 mW in all, and we split it evenly
between those units. Repair buffers are counted with the logic they feed.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - registers (mW)
     - logic (mW)
     - mean Q toggles per cycle
   * - ``u_corr``
     - 1,033
     - 4.10
     - 3.60
     - 0.116
   * - ``u_search``
     - 1,219
     - 4.10
     - 1.20
     - 0.033
   * - ``u_detect``
     - 1,025
     - 3.45
     - 0.08
     - 0.001
   * - ``u_ring`` (input and capture registers at its banks)
     - 797
     - 2.71
     - 1.14
     - 0.032
   * - ``u_peak``
     - 676
     - 2.33
     - 0.39
     - 0.048
   * - ``u_derot``
     - 471
     - 1.59
     - 0.19
     - 0.015
   * - ``u_fft_memory`` (input and capture registers at its banks)
     - 392
     - 1.48
     - 1.47
     - 0.084
   * - ``u_zc``
     - 375
     - 1.20
     - 0.02
     - 0.004
   * - ``u_result``
     - 290
     - 0.93
     - 0.00
     - 0.000
   * - ``u_fft_control``
     - 217
     - 0.78
     - 0.16
     - 0.042
   * - ``u_fly0`` (engine clock)
     - 415
     - 0.59
     - 1.21
     - 0.101
   * - ``u_fly1`` (engine clock)
     - 415
     - 0.55
     - 1.26
     - 0.096
   * - ``u_tw0`` and ``u_tw1`` (engine clock)
     - 130
     - 0.16
     - 0.26
     - 0.055
   * - ``u_fifo``
     - 222
     - 0.47
     - 0.06
     - 0.007
   * - ``u_slice`` (``clk_ring``)
     - 298
     - 0.28
     - 0.12
     - 0.005
   * - reset synchronizers
     - 8
     - 0.02
     - 0.00
     - 0.000
   * - output ports
     -
     -
     - 0.14
     -

The SRAM macros split evenly, 17.76 mW from the Liberty for the four ``u_ring`` banks and 17.80 mW
for the four ``u_fft_memory`` banks, with 24 mW added to each group.

The clock tree of ``clk_core`` has 115 domain roots (60 trunk taps, the gate and scheduled group
roots) below six ``clkinv_16`` trunk inverters. The trees that the builder made under those roots
hold 968 buffers (491 of them ``clkbuf_16``) and draw 19.8 mW. Their 827 last buffers (419 of them
``clkbuf_16``) drive 9.1 sinks each on average. The trunk takes 0.73 mW, the 60 taps 0.49 mW, the schedule's delay and trim
cells 0.99 mW, and the ``ram_clock`` roots 0.94 mW.

Causes of the gap
-----------------

Of the 70.5 mW over the plan, 35.6 mW is in the macros and 35.0 mW in the logic.

- The SRAM Liberty charges 13.81 pJ on every rise and fall of ``clk0`` and ``clk1``, and the
  figure is the same whether ``csb`` is asserted or not. Both clock pins of all eight macros run
  at 80 MHz, so each macro draws 4.44 mW from its Liberty although the ports are selected only
  1% to 24% of the cycles (``csb`` duty in the activity). The limits then add 6 mW to each macro,
  so a macro costs 10.44 mW instead of the 6 mW that the plan took as its whole power.
- The plan had no clock term of its own. The clock tree of ``clk_core`` alone takes 23.3 mW, most
  of it in leaf trees of small clusters driven by ``clkbuf_16``.
- Registers run ungated. Only the butterflies and twiddle tables sit behind the engine gate, whose
  clock runs in 25% of the cycles. Every other flop is clocked every cycle, and 95% of register
  power is internal power, most of it drawn at each clock edge whatever the data does. ``u_detect``, ``u_result``, ``u_zc`` and ``u_search``
  toggle their outputs in fewer than 4% of the cycles on average and still draw 9.7 mW.
- Combinational logic is 11.3 mW, less than half of the plan's logic figure. Repair buffers from
  ``repair_design`` (``wire``, ``load_slew``, ``rebuffer``, ``max_cap``) take 3.6 mW, 2.0 mW of it
  on the long nets to the bank input registers. The 70 hold buffers take 0.005 mW and are not a
  cause.
- Glitches are not counted, because the activity has no cell delays. The butterflies and the
  correlator's multiplier are where glitches would add most, on top of 2.5 mW and 3.6 mW of
  zero-delay logic. We have not measured it.

Changes and their estimates
---------------------------

These estimates are from the s1 figures. None of them has been built.

.. list-table::
   :header-rows: 1

   * - change
     - estimate (mW)
     - basis
   * - gate ``clk0`` and ``clk1`` of each SRAM with the port's enable (16 gates in the
       ``sram_512x32`` wrapper)
     - -30
     - Liberty clock energy falls to the selected fraction of cycles, 5.2 mW for the eight macros.
       The model, not the silicon, is what drops in full.
   * - clock gates on idle units (``u_detect``, ``u_result``, ``u_zc``, ``u_search``, ``u_peak``,
       ``u_derot``)
     - -18
     - 13.6 mW of registers and 10.7 mW of their leaf trees (2.6 uW a sink), on for 25% of cycles
       as the engine gate is. The real on-time must be taken from each unit's enables.
   * - leaf clusters of about 20 sinks on ``clkbuf_8``, and fewer levels below each root
     - -6
     - 827 last buffers become about 375, and the ``clkbuf_16`` internal power (12.5 uW each) goes.
       Limited by the 150 ps clock-pin slew at tt, which 251 pins already miss.
   * - units kept at the ends of the strip, as in the floorplan amendment
     - -1 to -2
     - fewer repair buffers on the nets to the bank registers
   * - glitch power, once counted
     - + unknown
     - not in the workload activity

The first three overlap in the leaf trees by up to about 3 mW. Together they would bring the
workload to about 90 to 95 mW. The 48 mW that the limits add stays in every case, so 73 mW cannot be
reached with any logic figure above 25 mW. The plan's power budget should be restated as the 48 mW
that the limits add, at least 5 mW of SRAM Liberty power and about 35 to 40 mW of logic. Each change to the RTL
after freeze goes in as an ECO patch, and each new clock gate needs its place in the skew schedule
(the SRAM gates sit in the ``ram_clock`` groups).

IR drop
-------

Sign-off run s1 put the worst static drop at 33.8 mV on VDD (1.88%) and 32.6 mV on VSS (1.81%),
both at the trunk centre beside ``clock_trunk_1_0`` (2375.9, 677.28), which is the point farthest
from the edge feeds::

   Total power      : 1.44e-01 W
   Worstcase IR drop: 3.38e-02 V
   Percentage drop  : 1.88 %

The limit holds if power stays as it is, with 2.2 mV (6%) to spare. A static drop scales with the
current, so about 9 mW more spread like the present load would use that up. The slew, antenna and
routing repairs still open in s1 add buffers, and glitch power is not counted, so that margin is
not safe. Each of the changes above would widen it, roughly in proportion to the current it
removes near the centre.

What was not checked
--------------------

- Power was computed only at tt, as the sign-off does. We did not look at ss or ff.
- The SRAM figures rest on the OpenRAM Liberty and the 6 mW that the limits add, so all power and IR
  figures here are estimates. Clock energy with the port deselected is not characterized in that
  Liberty.
- Glitch power, as above.
- The breakdown uses the sign-off's tt extraction. With the flow's ``bsd.spef`` in its place,
  ``report_power`` gives 95.9 mW before the macro adder (switching 22.1 mW against 21.7 mW), so
  143.9 mW in all. We did not break that run down further.
- The gating and clock tree estimates are arithmetic on the s1 figures. The on-time of each unit
  is assumed and not measured.
