# Cleavers-BSD bootstrap detector

`bsd` finds the ATSC 3.0 bootstrap in the front end's 6.144 Msps sample stream
and reports, for each bootstrap, its timing, its fractional and integer carrier
offsets and the signaling values of its three signaling symbols, as one
six-word record on a valid/ready port. It is one flat block in sky130hd
(`sky130_fd_sc_hd`) at 80 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros: four hold the 2,048-sample ring, four the working memory of the
2,048-point transform. The specification is `doc/specification.rst`, the ports
and registers are in `doc/interface.rst`, and the top owner's notes are in
`doc/integration.rst`.

**The block is not signed off.** Run r13, `make signoff RECORD=1` from an
empty build folder on a1f3107, its clone brought forward before the route
stage (0d63861) and before the ECO (ac452ea), ran through every stage, the
hand-off views, sign-off and the own checks (runs r13, r13e and r13f,
`runs/r13_layout.rst`). Its sign-off run s6 ended `SIGNOFF OPEN` with 25
checks passed: routing, DRC, LVS, `rtl`, IR drop, power, gate-level
simulation and the bench pass on a layout that carries one ECO pass; setup
slack (-0.117 ns on one endpoint), slew at ss, clock-pin slew and antennas
(226 nets) miss, and `rebuilt` read the views then committed (r10's; r13f's
are committed now). Of the own checks, scan shift, four-state, hold-buffer
area, floorplan and views pass and the schedule check fails. Every miss
stands in `signoff/pending` with its best figure and cause.

The figures below come from r13f at ac452ea unless a row names another run.
Main has since changed the routing gate (`scripts/routing_items.py`,
fed765b) and taken in the clock stage of branch `cts-probe` (656e16a). Run
c53, whose flow equals main's at 656e16a, built r13's placement through the
route stage with it: routed and extracted, before any ECO, every `clk_core`
sink lies under the 3.5 ns insertion limit (2.904 to 3.453 ns), 33 clock
pins stay over 150 ps at tt (r13f: 326) and 593 pins over the slew limit at
ss (r13f: 1,152); it has not been through the ECO or sign-off. The route stage's antenna rounds no
longer leave clock nets open (the repair takes the wire off each net that it
gives a diode; the clock wires are now written back), but two spacing misses
at a trunk patch made the gate refuse their layout, so no antenna repair
reached the final layout; the ECO's second pass was refused for a clock leaf
net that its reroute left open.

![bsd, run r13f routed: ring banks west, working banks east, the end units at both ends](doc/layout.png)

The picture is run r13f's final layout, drawn by `scripts/layout_picture.py` from
`build/bsd/final/bsd.def` (the SRAM's LEF given by its absolute path, since
KLayout reads LEF paths from the DEF's folder).

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.rst` has one line a run). Figures of r10 and s4 come from a clean
build of e1b6140 (RTL of 7675be3); r12 is branch r12 at 9b22196 (e1b6140 and a
second repair at global route), built on r10's stages up to the clock tree,
with sign-off run s5. r13 is a clean build of a1f3107 brought forward to
c4291a4 before its route stage, r13e the same clone at 0d63861 from the route
stage and r13f at ac452ea from the ECO, with sign-off run s6; c53 is branch
c53 (branch `cts-probe` merged with main at 85e0c08) from r13's placement;
e1 to e5 are runs of main's ECO at the
commits named in `runs/e1_e5_eco_on_routed_layout.rst` on r12's routed
layout, read by `signoff run --only slack,electrical,routing`; c44 to c46 are
clock-stage probes on r13's placement (branch `cts-probe`).
Figures of r8 and s3 come from a clean build of b6b5874 brought forward to
5ea38dc, those of r6 from d1427ff to e277967, those of r5 from a33a0ce to
888b1b0, those of c23 to c36 from the RTL of 2502560 with the clock scripts
named in their records, those of r3 and r4 from commits up to 01172f7, and
those of r2 and s1 from RTL 348c93d and the flow of 679f40d to 67f78bc. Timing
rests on the SRAM's typical-only Liberty view, derated by 10%, so SRAM paths
are estimates.

| target | limit | best measured | run |
|---|---|---|---|
| `clk_core` setup at ss, routed | no negative slack | -0.117 ns on 1 endpoint (TNS -0.117) after one ECO pass, from -0.411 on the route (r13f); with main's clock stage -0.049 ns (TNS -0.069) after two ECO passes and -0.105 after a third (c53, not signed off); -0.022 ns on 2 endpoints after two passes on r12's layout (e5); -0.430 ns on 55 (r12, no ECO) | s6; c53; e5; s5 |
| hold at ff and tt, routed | no negative slack | +0.056 ns at ff, +0.149 at tt (r13f); +0.077 ns at ff (e5); +0.061 at ff, +0.162 at tt (r10) | s6; e5; s4 |
| `clk_core` setup at ss after placement | within 5% (WNS >= -0.625 ns) | -0.107 ns | r3 |
| shift mode setup at ss | within 5% of 40 ns | +8.552 ns routed (r13f); +10.064 ns after placement (r3) | s6; r3 |
| sync symbol, cycles | 21,000 | 17,344 | bench `test=workload` (s4) |
| signaling symbol, cycles | 13,000 | 12,229 (12,241 at the ports) | bench `test=workload` (s4) |
| size | about 39,000 cells placed (plan: 34,000 synthesized) | 56,950 synthesized with one flop for each RTL register; 71,729 placed cells in sign-off's count; 114,716 instances after placement, with taps, scan and repair buffers | s6; r13 |
| starting utilization | 45% | 44.4% at the floorplan, 47.1% placed, 48.5% routed | r3; r13; s6 |
| insertion delay at every sink | 3.5 ns | 2.904 to 3.453 ns routed and extracted, before any ECO, with main's clock stage (c53); 3.053 to 3.658 ns (r13f); 3.40 to 4.53 ns routed (r2) | c53 (check-schedule); r13f; r2 |
| skew outside the groups | 0.6 ns | 0.549 ns among `clk_core`'s unscheduled sinks routed (c53); 0.605 (r13f); 0.247 ns after the tree (c19) | c53; r13f; c19 |
| groups within 0.15 ns of their target, capture registers of their macro pin | 0.15 ns | routed: ram_clock 0.372 off, peak_loop 0.172 off, acc_loop passes (0.127), captures within 0.059 (r13f); ram_clock 0.322 off, acc_loop 0.193 off, peak_loop passes, captures within 0.069 (c53, no ECO) | r13f (check-schedule); c53 |
| global route | no overflow | 0 at the first route, 34 after the second repair (r13); 14 after the second repair with the clock change of branch cts-probe (c53); 38 (r12); 49 (r10); 91 (r2) | r13; c53; r12; r10; r2 |
| routing | no violation | 0 router violations and sign-off's routing check passing with the ECO applied (r13f); r13's first route stage left 9 clock nets open (cause found and fixed, r13e: none open); 7,282 after four bounded rounds (r2) | s6; r13e; r2 |
| antennas | none | 226 nets in the final layout, since no antenna round reached it (r13f); 8 after the route stage's two rounds, refused for 2 spacing misses (r13e); 227 after the detailed route, 4 after the global route's antenna stage with 7,021 diodes (r13); 208 (r10); 416 (s1) | s6; r13e; r13; s4; s1 |
| static IR drop per rail | 2% | 1.583% (28.5 mV) (r13f); 1.88% (r2) | s6; s1 |
| power on the workload | plan: about 73 mW | 139.3 mW, of which the SRAMs 83.5 and the clock 18.3 (estimate) | s6 |
| clock-pin slew at tt | 150 ps | 153.9 ps on 33 of 8,180 pins, routed before any ECO, with main's clock stage (c53); 255.2 ps on 326 (r13f); 444 ps on 251 (r2) | c53 (`--only clocks`); s6; s1 |
| slew at ss | 0.75 ns (SDC), Liberty's limits | 593 pins, worst 1.708 ns, routed before any ECO (c53); 1,152 pins, worst 1.805 ns, no capacitance miss (r13f); 1,133 pins (r12); 5,103 pins and 3 capacitance misses (r8) | c53 (`--only electrical`); s6; s5; s3 |
| hold buffers at ff | under 8% of cell area | 39 cells, 394 um2 of 709,564 um2, 0.06% | r13f |
| CI | about 20 minutes | 9 min 26 s idle; 16 min 55 s on four cores beside detailed routing | CI dry runs of 2d46603 and 01172f7 |

## RTL

The RTL was frozen at 3769c1c (56,745 cells, 477,931 um2 of standard cells,
523,635 um2 with scan flops, die 4744.66 x 1355.52 um), and the outline is a
goal of the locked limits. Four changes followed, each with its reason:

- 84d2dca: the peak tracker loads its wrap replay into the magnitude
  registers, since s1's worst setup path (-0.169 ns) ran through the replay's
  select from `u_peak.wrap_cycle`.
- 2502560: the timing counts the main peak's position as a signed offset from
  the window. The directed case `late_candidate` (in the `holdoff` bench run)
  failed before it with timing 0x1d33 against 0x1533.
- The result port registers detection control's 108 record-field bits in
  the cycle of `record_valid` (review finding F2), since sign-off s2 found
  setup -0.913 ns at ss on 32 endpoints from `u_detect.record_timing`, 4 to
  5 mm west, through the word and FIFO multiplexers to `u_result.entry`. The
  bench passes all its runs; mutants kill 96.7% (control 90%) and coverage
  reads 99.6% of lines and 99.0% of branches (`signoff run --only
  lock,design,bench` and `--only mutants,coverage` on the change).
- 95620ca: `res_last` is a register of its own, equal in every cycle to
  `res_valid` AND entry 0's last-word bit, so that the port has one
  clock-to-output path; as a gate after both, the view check failed on it
  (r10: view 4.879 ns, block 4.675 ns at ss). Yosys `equiv_induct` proved the
  new result port equal to the old at every output (965 of 965 points; the
  proof failed on a wrong next value). The bench now checks that `res_last`
  is low whenever `res_valid` is low, which killed the one new surviving
  mutant; bench 17 of 17, mutants 96.7% (control 90%), coverage passes, 56,950
  synthesized cells. Not yet built into a layout.

## Status

Closed:

- Specification (`doc/specification.rst`, with a Floorplan section that counts
  each macro edge's nets and routes each bus), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`) and the review tables, including
  the floorplan review (`doc/design_review.rst`).
- Bit-exact reference model and its stimulus cases, with tests that find the
  true timing, offsets and signaling values, the late candidate among them.
- The RTL at full size with two butterflies a cycle, matching the model in
  unit benches and in all 17 runs of the top-level bench (s4). `signoff --only
  lock,design,bench,mutants,coverage` passes, and CI runs all five. When the
  bench had twelve runs they took 31.6 s together (median of three passes on a
  loaded machine, against 40.2 s before the bench's delays were made constant
  and nine cases lost their ring-filling lead-in); s4's sign-off read 28.0 s of
  RTL simulation for the 17.
- Constraints by mode, with the clock-domain crossings listed for sign-off.
- The flow from RTL to GDS with `make`, each stage rebuilt when the content of
  its inputs changes, and `make signoff`, which rebuilds everything, runs
  `signoff run signoff/bsd.toml` and the project's own checks on the same
  layout, and fails unless all of them pass.
- Floorplan from pin traffic: the ring banks turn port 0's edge (72 nets) to
  the centre channel, every read-data pin has its capture register fixed
  beside it, and the end units are fenced into the ends through global
  placement (`runs/r3_r4_layout.rst`).
- Clock tree as a repeated trunk with ribs, and one domain for each macro
  port's clock pin and capture registers (`runs/c10_clock_repeated_trunk.rst`):
  on r2's placement the farthest sink moved from 4.82 to 4.16 ns at ss and no
  register clock pin stayed over 150 ps at tt.
- Hand-off: `make handoff` writes the GDS, abstract LEF, Liberty views at ss
  and ff (one corner a session, no driving cell), netlists, SPEF, SDC and the
  hold-buffer report; `make check-views` compares the views with the block's
  own timing (seen to fail on a view with one wrong arc); `make
  schedule-table` writes the routed arrivals into `doc/skew_schedule.rst`.
- The own checks: scan shift through all ten chains (`scripts/scan_shift.py`),
  the four-state reset simulation (`scripts/four_state.py`), hold-buffer area
  (`scripts/hold_area.tcl`), the skew schedule (`scripts/check_schedule.tcl`),
  the floorplan and utilization check (`scripts/check_floorplan.tcl`) and the
  view check (`scripts/check_views.tcl`). Each was seen to fail on a bad input.
- Power breakdown of r2 (`runs/w1_power_breakdown.rst`).
- CI through global placement: 9 min 26 s on an idle machine (run of
  2d46603), against 26 minutes before, since the flow gate stops after global
  placement and scan stitching.
- The block is one level, so flat timing across a hierarchy does not apply.

Open (each miss also stands in `signoff/pending` with its figure):

- Sign-off s6 on r13f's layout ended `SIGNOFF OPEN` with 25 checks passed
  (`runs/r13_layout.rst`). Open: setup -0.117 ns at ss on one endpoint
  (`u_fly0.operand_b[6]` to `u_fly0.carry_im[10]`); 1,152 pins over the
  0.75 ns slew limit at ss, worst 1.805 ns at a wire repeater, no
  capacitance miss; clock-pin slew 255.2 ps at tt on 326 pins; 226 antenna
  nets; and `rebuilt`, since the views committed then were r10's (r13f's
  are committed now). Release 1.0 follows a `SIGNOFF PASS` and is not made.
- Cause of most slew and antenna misses, read on r8's layout: the router takes
  long nets round the crowded east channel (812 of 3,786 nets over 300 um ran
  more than 1.5 times their half-perimeter; net3711, 799 um apart, ran
  2,338 um by the south strip, 1.95 ns in sign-off's extraction against 0.36
  ns in the flow's estimate). Cutting repeated wires at 500 um (run r11)
  raised the global route's overflow from 35 to 2,475 and was dropped; a
  second repair on the route after repair (run r12) gave 38 overflows,
  setup -0.087 ns and 2 antenna nets at global route against r10's 49, -0.192
  and 5, and is in main; r12's sign-off s5 read 1,133 slew pins at ss against
  r10's 1,798 and setup -0.430 ns on 55 endpoints against -0.488 on 26.
- ECO: it reads sign-off's own extraction, only sizes cells and swaps pins
  (every other move built its buffer tree from the global route and stopped
  with RSZ-0074), and keeps a pass only when sign-off's routing check passes
  on it, since the router counts no open. In r13f its first pass took setup
  at ss from -0.411 to -0.117 ns; its second pass rerouted 16 nets, left the
  clock leaf net `clock_leaf_tap_0_south1_5_net` open although every clock
  wire was held FIXED, and was refused; a refused pass ends the stage, so the
  ECO's antenna round did not run. The sign-off command's guide (`signoff
  help closing`, section on ECOs) says that the router moves held wires
  whatever their type, and holds nets only as special nets in a scratch
  session from the DEF; that is the next change here. On r12's layout two
  passes reached -0.022 ns (runs e1 to e5,
  `runs/e1_e5_eco_on_routed_layout.rst`). On c53's layout (main's clock
  stage) three passes were all kept: -0.498 ns on the route, -0.082, -0.049
  and then -0.105 ns on 9 endpoints, since the ECO keeps a clean, legal pass
  without comparing sign-off's slack before and after it (listed in
  `bsd-eco`).
- Route stage antenna rounds: r13's rounds left 9 clock nets open and 177
  spacing misses, because the repair takes the wire off each net that it
  gives a diode (so removing the clock diodes left those nets empty) and the
  rounds left the non-default rules off for the reroute (probe t1). The
  clock wires are now written back after the repair and the rules put back
  before the reroute (`repair_routed_antennas` in `flow/wires.tcl`), and the
  route stage keeps its rounds' layout only when sign-off's routing check
  passes on it. In r13e the rounds took 227 nets to 8 with no open, but the
  router placed `net2518` 0.23 um from a met3 patch of the trunk (0.30 um
  needed) without counting it, so the gate passed the detailed route's
  layout on.
- Own checks on r13f: scan shift, four-state, hold-buffer area (0.06%), the
  floorplan check and the view check pass (both failed on r10); the schedule
  check fails: `clk_core` sinks at 3.053 to 3.658 ns with a spread of 0.605,
  ram_clock 0.372 and peak_loop 0.172 off their targets, 596 misses in all,
  while acc_loop (0.127) and every macro's capture registers (within 0.059)
  pass.
- The routing gate read the sign-off check's verdict, which fails as a whole
  while `signoff/pending` lists a row for a check that passes; that refused
  r13e's first ECO pass. It now reads the routing items of the check's report
  (`scripts/routing_items.py`, seen to fail on a missing report and on r13's
  and r13e's failing routes); no run has used it yet.
- `reroute` in `flow/config.tcl` is no longer called (the route and ECO stages
  call `reroute_holding_clocks` in `flow/wires.tcl`); it is left in place so
  that r13's stages before the detailed route stay valid, and goes with the
  next change of `flow/config.tcl`.
- During r10's own checks, `make` ran the ECO stage once more, since its
  passed-on database kept the route's date; the database was dated by hand to
  stop further reruns, and the ECO now dates it itself.
- Insertion delay misses the 3.5 ns limit (r13f: 3.658 ns) with all three clock designs
  recorded (c4 to c9, c10 to c22, c23 to c43); the global route adds the delay
  by detouring the trunk out of the congested channel's met3
  (`runs/g1_clock_global_route.rst`). Of r12's 308 clock pins over 150 ps at
  tt, 234 sit below the acc_loop group, whose `clkbuf_16` root drives
  0.48 pF into fifteen leaf inverters, and the rest below five sparse leaves
  (run c44, `runs/c44_clock_pin_slew.rst`). A fix with a buffer between the
  group root and each part of its leaves left no pin over 150 ps at the
  clock stage and 31 at global route on r13's placement, but setup at global
  route fell from -0.059 to -0.222 ns through the delay-cell balancing. With
  the balancing changed as well (c52: overshooting domains trimmed in every
  round, `clkbuf_2` as the shortest delay cell, groups aimed from the check's
  reference) the schedule check passes at the clock stage (latest flop
  3.461 ns) and setup at global route is -0.055 ns, while at global route
  ram_clock is still 0.160 ns off and the latest flop 3.711 ns
  (`runs/c47_clock_balancing.rst`). Both changes are in main since 656e16a.
  Run c53 built them from r13's placement through the route stage: routed
  and extracted, `clk_core`'s sinks lie at 2.904 to 3.453 ns (within the
  limit, spread 0.549) and 33 clock pins stay over 150 ps at tt, while
  ram_clock (0.322 ns) and acc_loop (0.193 ns) stay off their targets; its
  antenna round stopped at 11 router violations, so its route stage passed
  the detailed route's layout (204 antenna nets) on. The insertion delay
  stays listed until a sign-off run carries it.
- Mutants: survivors 12 (result port, a FIFO slot written after the last word
  has left, seen only on `res_data` while `res_valid` is low), 98 (FFT control,
  a pipe cleared while it is already empty) and 106 (derotator, a register
  reloaded before it is read; 105 before the `res_last` change renumbered
  them) cannot be told apart at the ports within the specification; a
  4-million-cycle comparison of survivor 12's mutant found differences only
  while `res_valid` was low. No test was added for them.
- Record word 5 (the cycle counts) is only range-checked by the bench, not
  compared with the model.
- Power on the workload is 139.3 mW against the plan's 73 mW: the SRAMs take
  83.5 mW, of which 48 mW is the limits' own addition (`runs/w1_power_breakdown.rst`).

## Building and testing

The project needs these tools on the path, as installed on the team's build
machines: `signoff` (the sign-off command, version 1.6d), OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and
the sky130A kit under `$PDK_ROOT` with the flow platform files under
`$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/bsd.toml --only lock,design,bench,mutants,coverage`
on the RTL and the bench, the flow through global placement and scan stitching
(the `gplace` stage, failing on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on that database, the floorplan check `scripts/check_floorplan.tcl`
(movable cells are judged against the macro halos only on legal placements),
and the reference model's tests (`python3 -m pytest model`). It ends with a
line `N passed, N failed`.

The sign-off command is

    make signoff

which takes a few hours. It builds every stage (`synth`, `scan`, `floorplan`,
`pdn`, `gplace`, `place`, `cts`, `groute`, `antenna`, `droute` for the
detailed route, `route` for its antenna rounds, `eco`, `finish`, then the
hand-off views; databases under `build/bsd/STAGE/`), runs `signoff run
signoff/bsd.toml` on the final layout and then `make scan-shift four-state
hold-area check-schedule check-layout check-views`. `make signoff RECORD=1`
also renews `runs/signoff.csv`. `make handoff-views` copies the abstract and
Liberty views into `handoff/`, `make schedule-table RUN=NAME` writes the
routed arrivals into `doc/skew_schedule.rst`, and `make integration-tables
RUN=NAME` renews the run tables of `doc/integration.rst` from the hand-off
views and the logs of `make check-schedule` and `make check-views`
(`scripts/integration_tables.py`, tested on `tests/cases/integration/`).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bsd.sv` is the top |
| `tb/` | `bsd_tb.sv`, the self-checking top-level bench (17 runs); `unit/`, unit benches against the model; `netlist/`, the scan shift and four-state benches |
| `model/` | the bit-exact reference model, the stimulus generator and their tests |
| `tests/cases/` | stimulus and expected records, generated by `model/stimulus.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the Tcl flow, one script a stage, driven by the `Makefile` |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, locked limits and open items (`pending`) |
| `doc/` | specification, interface, integration notes, design review, skew schedule |
| `handoff/` | the abstract and Liberty views, written by `make handoff-views` |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |
