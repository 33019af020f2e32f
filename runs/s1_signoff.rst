Run s1: first whole sign-off run
================================

``make signoff RECORD=1`` built run r2 to GDS and ran ``signoff run signoff/bsd.toml --record``
on it (RTL 348c93d), then the project's own checks. The command took 29 minutes once the layout was
built, most of it in the kit's DRC (1,734 s). Its verdict line::

   SIGNOFF FAIL bsd (not signed off): 20 passed; failed: rtl, routing, antenna, drc, lvs, slack,
   clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The run used the pending list of that checkout, which did not yet name these checks, hence FAIL and
not OPEN. Each failed check now stands in ``signoff/pending``. ``lock`` was not applicable because
the second checkout it ran in found nothing to compare; CI runs ``lock`` on every landing.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - design, size, structure, bench, crossings, equiv, coverage, mutants, gatesim
     - pass
     - 56,522 synthesized cells; 99.59% lines; gatesim 24 of 24 items
   * - placement, grid, macros, corners, parasitics, sdc, exceptions, constrained
     - pass
     - 646,025 um2 of cells on a 6,296,410 um2 core
   * - power, ir
     - pass
     - 143.5 mW on the workload; drop 1.88% on VDD and 1.81% on VSS against 2%
   * - goals
     - pass
     - sync 17,344 and signaling 12,229 cycles; die outline as frozen
   * - slack
     - fail
     - setup -0.169 ns at ss (11 endpoints); hold -0.043 ns at ff (6), -0.005 ns at tt (2)
   * - electrical
     - fail
     - 3,867 pins over 0.75 ns of slew at ss; SRAM ``dout1`` pins at up to 51 fF against 27.56 fF
   * - clocks
     - fail
     - clock-pin slew 444 ps at tt against 150 ps, 251 of 7,983 pins
   * - routing
     - fail
     - 7,282 router markers (met1 shorts 3,792, met1 spacing 1,859) and 1,544 shorts in the trace
   * - antenna
     - fail
     - 416 nets, worst ratio 2,368 against 400
   * - drc
     - fail
     - 9 of 12 rules with errors, most of them m1.2 (1,404) and m2.2 (315); the first ones listed
       lie in the centre channel with the routing violations
   * - lvs
     - fail
     - 190 shorts, among them VDD with VSS
   * - rtl
     - fail
     - 614 of 7,905 registers' next states not matched; 212 RTL and 101 netlist registers without
       a partner (``rtl/points.txt`` of the run)

The power figure is about twice the plan's 73 mW (48 mW for the eight SRAMs and about 25 mW of
logic); we have not yet looked into it. The SRAM's power comes only from its Liberty and the
6 mW that the limits add, so power and IR drop are estimates.

Own checks, run by ``make signoff`` on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan shift (``scripts/scan_shift.py``)
     - pass
     - ten chains (8 x 933, 203, 296 flops), 1,874 shift cycles, no bit wrong
   * - four-state (``scripts/four_state.py``)
     - fail
     - ``res_last`` unknown after reset; mended in the frozen RTL, not yet rebuilt
   * - hold-buffer area (``scripts/hold_area.tcl``)
     - pass
     - 70 cells, 701 um2, 0.11% of 646,025 um2 against 8%
   * - skew schedule (``scripts/check_schedule.tcl``)
     - fail
     - sinks 3.40 to 4.53 ns against 3.5 ns; ram_clock 0.354 ns off; captures 0.293 ns off
   * - floorplan and utilization (``scripts/check_floorplan.tcl``)
     - pass
     - all items, on the finished layout
