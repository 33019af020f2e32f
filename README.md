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

**The block is not signed off.** Run r6, a clean build of the current
synthesis and placement with the third clock design, is the first layout of
the new floorplan routed to GDS: its detailed route ended with no violation,
and it was finished by hand without the ECO, whose placement check failed.
Its sign-off run s2 ended `SIGNOFF FAIL`: routing, DRC and LVS are
clean, and slack, slew, clock slew, antennas and the views are open. The flow on main has since taken run r7's macro-row offset, which brought
the global route's overflow from 119 to 32 (r7 was not yet routed in detail).
Every miss stands in `signoff/pending` with its best figure.

![bsd, run r6 routed: ring banks west, working banks east, the end units at both ends](doc/layout.png)

The picture is run r6's final layout, drawn by `scripts/layout_picture.py` from
`build/bsd/final/bsd.def`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.rst` has one line a run). Figures of r6 come from a clean build of
d1427ff to e277967 with the ECO script of e1b4cb2 (its layout has no ECO), and
those of r7 from branch r7 at ebbbdab, merged as b0af6d3. Figures of r5 come from a clean build of
commits a33a0ce to 888b1b0, those of n1 to n3 and c23 to c36 from the RTL of
2502560 with the synthesis or clock scripts named in their records, those of
r3 and r4 from commits up to 01172f7 (r4's antenna trial: a33a0ce), and those
of r2 and s1 from RTL 348c93d and the flow of 679f40d to 67f78bc. Timing rests on the SRAM's typical-only Liberty view,
derated by 10%, so SRAM paths are estimates.

| target | limit | best measured | run |
|---|---|---|---|
| `clk_core` setup at ss, routed | no negative slack | -0.169 ns, 11 endpoints (r2); -0.164 ns at global route after repair (r4); -0.635 ns, TNS -3.901 (r5) | s1; r4; r5 |
| hold at ff and tt, routed | no negative slack | -0.043 ns at ff, -0.005 at tt (r2); +0.100 ns at ff at global route (r4); -0.026 ns at ff at global route (r5) | s1; r4; r5 |
| `clk_core` setup at ss after placement | within 5% (WNS >= -0.625 ns) | -0.107 ns | r3 |
| shift mode setup at ss after placement | within 5% of 40 ns | +10.064 ns | r3 |
| sync symbol, cycles | 21,000 | 17,344 | bench `test=workload` (2502560) |
| signaling symbol, cycles | 13,000 | 12,229 (12,241 at the ports) | bench `test=workload` (2502560) |
| size | about 39,000 cells placed (plan: 34,000 synthesized) | 56,773 synthesized with one flop for each RTL register; 114,421 instances placed with taps, scan and repair buffers | r5 |
| starting utilization | 45% | 44.4% at the floorplan, 47.0% placed | r3; r5 |
| insertion delay at every sink | 3.5 ns | 3.123 to 3.603 ns routed and extracted, 574 of 6,942 `clk_core` sinks over (r6, express line); 3.40 to 4.53 ns routed (r2); 3.145 to 4.179 ns after the tree, 3.543 to 4.669 ns at global route (r3, r4), 3.891 to 5.203 ns at global route (r5); flops at 3.140 to 3.419 ns after the tree with the third design, every schedule group passing there (c42) | r6 (check-schedule on s2's layout); r2; r3; r4; r5; c42 |
| skew outside the groups | 0.6 ns | 0.475 ns routed (r2); 0.247 ns after the tree (c19) | r2; c19 |
| groups within 0.15 ns of their target, capture registers of their macro pin | 0.15 ns | routed: ram_clock 2.381 to 2.814 against 2.519 (0.295 off), captures within 0.062, acc_loop and peak_loop pass (r6); routed: ram_clock 0.354, captures 0.293 (r2); captures 0.085 after the tree (c19); ram_clock 0.225 at global route (r4) | r6 (check-schedule); r2; c19; r4 |
| global route | no overflow | 32 after repair (r7, flow's floorplan); 119 (r6); 91 (r2), 678 (r3), 159 (r4), 132 after the antenna stage (r5) | r7; r6; r2; r3; r4; r5 |
| routing | no violation | 0 after 20 rounds (r6), 0 after 23 rounds (r5); 7,282 after four bounded rounds (r2); 0 after 30 rounds, before the antenna round rerouted it (r4) | r6; r5; r2; r4 |
| antennas | none | 416 nets (s1); on the global route after the antenna stage 6 nets with 5,783 diodes (r4), 11 nets with 6,227 diodes (r5) | s1; r4; r5 |
| static IR drop per rail | 2% | 1.88% (VDD), 1.81% (VSS), fed at the met5 strap ends (estimate) | s1 |
| power on the workload | plan: about 73 mW | 143.5 mW, of which the SRAMs 83.6 (48 added by the limits) and the clock tree 23.3 (estimate) | s1; w1 |
| clock-pin slew at tt | 150 ps | 444 ps on 251 pins routed (r2); no register pin over 150 ps after the tree on r2's placement (c19) | s1; c19 |
| hold buffers at ff | under 8% of cell area | 50 cells, 495 um2 of 675,986 um2, 0.07% | r6 (s2) |
| CI | about 20 minutes | 9 min 26 s idle; 16 min 55 s on four cores beside detailed routing | CI dry runs of 2d46603 and 01172f7 |

## RTL

The RTL was frozen at 3769c1c (56,745 cells, 477,931 um2 of standard cells,
523,635 um2 with scan flops, die 4744.66 x 1355.52 um), and the outline is a
goal of the locked limits. Two changes followed, each with its reason:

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

## Status

Closed:

- Specification (`doc/specification.rst`, with a Floorplan section that counts
  each macro edge's nets and routes each bus), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`) and the review tables, including
  the floorplan review (`doc/design_review.rst`).
- Bit-exact reference model and its stimulus cases, with tests that find the
  true timing, offsets and signaling values, the late candidate among them.
- The RTL at full size with two butterflies a cycle, matching the model in
  unit benches and in all twelve runs of the top-level bench. `signoff --only
  lock,design,bench,mutants,coverage` passes, and CI runs all five. The twelve
  runs take 31.6 s together (median of three passes on a loaded machine,
  against 40.2 s before the bench's delays were made constant and nine cases
  lost their ring-filling lead-in; one loaded pass took 41 s), with mutants
  and coverage unchanged.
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

- `make signoff` does not yet run through on the new floorplan. Run r6
  (`runs/r6_layout.rst`) routed to no violation in 20 rounds (4,107 s on 8
  threads), but its ECO stage, after a clean reroute of its 9 nets, failed its
  own placement check with 2 overlaps and 6 padding misses left by the
  legalization of resized cells among locked ones. Its layout was finished by
  hand from the detailed route, without the ECO, and sign-off and the own
  checks were run on it by hand (s2). Run r5's ECO (`runs/r5_layout.rst`)
  stalled at 5,400 violations when it repaired slew as well (1,596 nets
  rerouted), and stopped with DRT-1231 on a reset pin whose access point the
  ECO's cells had taken; the ECO now repairs setup and hold only.
- Sign-off s2 on r6's layout (by hand, without the ECO) ended `SIGNOFF FAIL`
  with 22 checks passed. Routing, DRC with the kit's deck and LVS (the SRAMs
  as black boxes) are clean, and `rtl` matches every register on the routed
  layout. Static IR drop is 1.57% (limit 2%) and power on the workload
  138.0 mW, of which the SRAMs 83.5 and the clock 18.1 mW. Still open:
  setup -0.913 ns at ss on 32 endpoints from `u_detect.record_timing` to
  `u_result.entry` (the west-to-east paths of review finding F2) and
  recovery -0.065 ns on 14 reset pins; 5,036 pins over the 0.75 ns slew limit
  at ss; clock-pin slew up to 198.7 ps at tt on 316 pins; 210 antenna nets;
  and `rebuilt`. Hold is +0.052 ns, with hold buffers at 0.07% of cell area.
- Antennas: the detailed route leaves 194 (r5) and 210 (r6) nets over the
  rule where the global route's antenna stage had left 11 and 13, and a repair
  of that many nets on the routed layout restarts the router (r4) or stops in
  its own route (r6, GRT-0183).
- Global route: run r7 (`runs/r7_macro_offset.rst`, now the flow's
  floorplan) left 32 overflows after repair, all horizontal in the working
  channel between x = 2,900 and 4,000 um, against 119 for r6. The target is
  none before detailed routing. r7 was not routed in detail.
- Insertion delay misses the 3.5 ns limit with all three clock designs
  recorded: three inverter stages (c4 to c9), the repeated trunk with ribs
  (c10 to c22) and the express line (c23 to c43, in the flow since
  d1427ff). On r6 the express line put the sinks at 2.462 to 3.457 ns after
  the tree and 2.735 to 3.866 ns after the global route's balance, against
  4.240 and 5.203 ns for the repeated trunk on the same placement (r5). The
  global route adds the delay by detouring the trunk out of the congested
  channel's met3 (`runs/g1_clock_global_route.rst`); routing the clock first
  gained 0.09 ns on r7 at six times the overflow and was left out.
- Schedule groups: at r6's global route one working-bank port domain (fft
  bank 2, port 1) lay 0.389 ns late of its target, since its drive net
  detours like the trunk and the balance only adds delay; r7's placement
  brought the worst to 0.088 ns.
- The hand-off views are not committed, so `rebuilt` fails: they are to be
  written by a `make signoff` that runs through on the flow's floorplan, and
  release 1.0 follows it.
- Record word 5 (the cycle counts) is only range-checked by the bench, not
  compared with the model.
- Power on the workload (s1, r2) was 143.5 mW against the plan's 73 mW: 48 mW
  of it is the limits' own addition for the SRAMs, which the SRAM Liberty
  already charges at every clock edge, and the clock tree takes 23.3 mW
  (`runs/w1_power_breakdown.rst`).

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
`pdn`, `gplace`, `place`, `cts`, `groute`, `antenna`, `route`, `eco`, `finish`, then the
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
| `tb/` | `bsd_tb.sv`, the self-checking top-level bench (twelve runs); `unit/`, unit benches against the model; `netlist/`, the scan shift and four-state benches |
| `model/` | the bit-exact reference model, the stimulus generator and their tests |
| `tests/cases/` | stimulus and expected records, generated by `model/stimulus.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the Tcl flow, one script a stage, driven by the `Makefile` |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, locked limits and open items (`pending`) |
| `doc/` | specification, interface, integration notes, design review, skew schedule |
| `handoff/` | the abstract and Liberty views, written by `make handoff-views` |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |
