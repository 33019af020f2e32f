Run c80: a layout of the A/321 RTL from an empty build folder
==============================================================

The RTL of 259f8e8 builds and detects the bootstrap as A/321 does (PN values mirrored about DC, the
B test at lag 504), reads ``COMMIT`` busy until the core has loaded every commit written, and
keeps both register crossings' sources through the other side's reset. The flow also changed: the
flow's copy of the SRAM Liberty holds the address and mask pins to 0.10 ns (it dropped their limit
before), so ``repair_design`` meets that limit, and ``make check-sram-slew`` judges it on the final
layout. Run c80 is ``make handoff``, ``make handoff-views`` and ``make signoff RECORD=1``, all at
``THREADS=8``, in a fresh clone of 259f8e8 with an empty build folder, started at 15:40. At 16:30,
in the place stage, the clone was brought to 1c4c308, which changes no input of a flow stage (its
sign-off configuration no longer runs the crossing bench among sign-off's benches, whose mutants
cannot build it).

Stages
------

Each stage's time is the wall-clock time that make recorded (``build/bsd/STAGE/time.txt``); the
machine also ran the bench, mutant draws and a CI dry run beside it until 18:00, which slowed the
place stage against c79's 1,492 s::

   synth 137 s, scan 7 s, floorplan 24 s, pdn 17 s, gplace 93 s, place 2,955 s, cts 405 s,
   groute 6,081 s, antenna 430 s

.. list-table::
   :header-rows: 1

   * - figure
     - c80
     - c79 (c9de1bd's RTL)
   * - cells after synthesis
     - 57,608
     - 56,958
   * - instances after placement, utilization
     - 115,096, 47.1%
     - 114,716, 47.1%
   * - setup at ss after the clock tree (placement parasitics)
     - -0.205 ns (total -0.676)
     - not recorded
   * - global route overflow: first route, after repair, after the second repair
     - 20, 28, 31
     - 9, 23, 14
   * - setup at ss on the global route: before repair, after repair, after the second repair
     - -2.120 ns (total -357.9), -0.497 ns, -0.042 ns (total -0.042)
     - not recorded, not recorded, -0.055 ns
   * - hold at ff after the second repair
     - +0.097 ns
     - not recorded
   * - slew misses on the route after the first and second repair
     - 107, 73
     - not recorded
   * - antenna nets on the global route, before and after the antenna stage; diodes; overflow after it
     - 884, 3; 6,097; 32
     - 904, 1; 6,539; 12
   * - SRAM address and mask pins after the clock tree (placement estimate, ``make check-sram-slew``'s script)
     - worst 0.071 ns (u_fft_memory.bank3 wmask0[2]), 0 of 176 over 0.10 ns
     - not measured

The first repair on the global route ended with -0.472 ns at ``u_corr.sum_q_re[32]``, the lag-504
sum, whose adder is as before; the second repair took setup to -0.042 ns. The global route left 32
overflows after the antenna stage, against c79's 12, in one-track horizontal overflows (for
example capacity 15, usage 16 near x = 3,733 um, y = 566 um in the east part of the south strip).
Detailed routing started at 18:29 with that overflow. Its rounds ended with 59,812, 40,065, 37,119,
11,316 and 5,430 violations (rounds 0 to 4, ``build/bsd/droute/droute.log``), and the fifth round
was running at 19:55, when this record was last written. c79's detailed route needed 33 rounds and
7,058 s to reach 0.

The crossing proofs then found that this RTL's slice makes commits while its reset asserts (mended
in baaefe9, laid out as run c81). c80 goes on as a probe of the stages after the detailed route:
detailed routing was started again from the antenna stage's database at 20:20, after the machine
stopped, at eight threads beside c81. Its rounds 0 to 2 ended with 66,450, 40,065 and 37,119
violations; the first count differs from the 59,812 of the stopped run, the next two are equal. The
route converged to 0 violations in 43 rounds (..., 189, 114, 74, 26, 25, 22, 22, 19, 19, 14, 14, 3, 3, 3,
3, then 2 for nine rounds, 1, 0) in 15,786 s, against c79's 33 rounds in 7,058 s, beside c81's
placement, clock tree and global route, mutant draws and a CI dry run. The route stage started at
00:43 and found 173 nets over the antenna rule on the detailed route (c79: 204).

Sign-off's timing and extraction of the detailed route's database (``signoff run signoff/bsd.toml
--only slack -D stage=droute -j 2``, 529 s) read setup -0.199 ns at ss in mode func, one endpoint of
16,784 (``u_fly1.save_re[16]``, from ``u_fly1.operand_b[9]``), and hold +0.074 ns; the ECO is to take
that up. ``scripts/check_sram_slew.tcl`` on that database with sign-off's SPEF at ss
(``SRAM_SLEW_DB=build/bsd/droute/bsd.odb SRAM_SLEW_SPEF=.../ss_100C_1v60.spef``) read the 176 SRAM
address and mask pins at 0.072 ns at worst (``u_fft_memory.bank1.macro/wmask0[2]`` and ``addr1[7]``),
none over 0.10 ns: the first routed figure of these pins. The ECO and later stages change cells on
other nets, so the final figure is the sign-off run's.

The route stage was started again from the detailed route's database at 02:20 the next day, at four
threads beside c81's detailed route (``make handoff THREADS=4``). It found the same 173 nets over the
antenna rule, inserted 393 diodes, and its first antenna round's reroute went 6,282, 1,756, 1,506,
1,141, 973, 908, 854, 719, 692, 577, 297, 216, 171, 98, 78, 78, 34, 49, 40, 40, 37, 32, 32 and 32
violations in 24 rounds (met1 spacing 18 and shorts 14 at the last), much as c53's round stopped at
11. It was stopped by hand at 04:43, since c81's detailed route had ended and c81 was by then as far
on as this probe.

Not run or not read
-------------------

The end of the route stage, the ECO and every later stage, the hand-off views, sign-off and the own
checks were not run on c80, which was stopped for good; c81 carries the present RTL through them. No
figure of this record is signed off.
