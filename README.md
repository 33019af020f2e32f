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

**The block is not signed off.** Run r8, a clean build of the flow's
floorplan (`make signoff RECORD=1` from an empty build folder), routed to no
violation in 23 rounds and went through the finish, the hand-off views,
sign-off and the own checks; its route stage's antenna round and its ECO
stage did not finish and the detailed route's database was passed on by hand
in their place. Its sign-off run s3 ended `SIGNOFF OPEN` with 25 checks
passed: routing, DRC, LVS, `rtl`, IR drop and power pass, and slack, slew,
clock slew, antennas and the views are open. Main has since taken the result
port's field registers (review finding F2, run r9b, not yet signed off).
Every miss stands in `signoff/pending` with its best figure and cause.

![bsd, run r8 routed: ring banks west, working banks east, the end units at both ends](doc/layout.png)

The picture is run r8's final layout, drawn by `scripts/layout_picture.py` from
`build/bsd/final/bsd.def`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.rst` has one line a run). Figures of r8 and s3 come from a clean
build of b6b5874 brought forward to 5ea38dc, with the ECO script of 546e299
(its layout has no ECO), and those of r9b from branch r9 at 39f0c45, merged
into main. Figures of r6 come from a clean build of d1427ff to e277967, those
of r7 from branch r7 at ebbbdab, those of r5 from commits a33a0ce to 888b1b0,
those of n1 to n3 and c23 to c36 from the RTL of 2502560 with the synthesis or
clock scripts named in their records, those of r3 and r4 from commits up to
01172f7, and those of r2 and s1 from RTL 348c93d and the flow of 679f40d to
67f78bc. Timing rests on the SRAM's typical-only Liberty view, derated by 10%,
so SRAM paths are estimates.

| target | limit | best measured | run |
|---|---|---|---|
| `clk_core` setup at ss, routed | no negative slack | -0.654 ns, 78 endpoints, TNS -30.63 (r8, no ECO); -0.913 ns (r6, no ECO); -0.192 ns at global route after repair with the result port's field registers (r9b), against -0.487 (r8) | s3; s2; r9b |
| hold at ff and tt, routed | no negative slack | +0.050 ns at ff, +0.156 at tt (r8) | s3 |
| `clk_core` setup at ss after placement | within 5% (WNS >= -0.625 ns) | -0.107 ns | r3 |
| shift mode setup at ss after placement | within 5% of 40 ns | +10.064 ns | r3 |
| sync symbol, cycles | 21,000 | 17,344 | bench `test=workload` (2502560) |
| signaling symbol, cycles | 13,000 | 12,229 (12,241 at the ports) | bench `test=workload` (2502560) |
| size | about 39,000 cells placed (plan: 34,000 synthesized) | 56,773 synthesized with one flop for each RTL register; 114,421 instances placed with taps, scan and repair buffers | r5 |
| starting utilization | 45% | 44.4% at the floorplan, 47.0% placed | r3; r5 |
| insertion delay at every sink | 3.5 ns | 3.083 to 3.616 ns routed and extracted, 247 of 6,942 `clk_core` sinks over (r8, express line); 3.123 to 3.603 (r6); 3.40 to 4.53 ns routed (r2) | r8 (check-schedule on s3's layout); r6; r2 |
| skew outside the groups | 0.6 ns | 0.475 ns routed (r2); 0.247 ns after the tree (c19) | r2; c19 |
| groups within 0.15 ns of their target, capture registers of their macro pin | 0.15 ns | routed: ram_clock 2.440 to 2.766 against 2.453 (0.313 off), acc_loop 0.174 off, captures within 0.058, peak_loop passes (r8); ram_clock 0.295 off (r6); 0.354 and captures 0.293 (r2) | r8 (check-schedule); r6; r2 |
| global route | no overflow | 32 after repair (r8, r7); 49 with the margins of r9b; 119 (r6); 91 (r2) | r8; r7; r9b; r6; r2 |
| routing | no violation | 0 after 23 rounds (r8), 20 (r6), 23 (r5); 7,282 after four bounded rounds (r2) | r8 (s3); r6; r5; r2 |
| antennas | none | 222 nets after the detailed route, 11 after the global route's antenna stage with 6,433 diodes (r8); 210 (r6); 416 (s1) | s3; s2; s1 |
| static IR drop per rail | 2% | 1.572% (28.3 mV) (r8); 1.57% (r6); 1.88% (r2) | s3; s2; s1 |
| power on the workload | plan: about 73 mW | 138.0 mW, of which the SRAMs 83.5 and the clock 18.0 (estimate) | s3 |
| clock-pin slew at tt | 150 ps | 241.9 ps on 325 of 8,071 pins (r8); 198.7 ps on 316 (r6); 444 ps on 251 (r2) | s3; s2; s1 |
| slew at ss | 0.75 ns (SDC), Liberty's limits | 5,103 pins on 867 nets, worst 2.717 ns; 3 pins over their capacitance limit (r8); 5,036 pins (r6) | s3; s2 |
| hold buffers at ff | under 8% of cell area | 40 cells, 399 um2 of 671,334 um2, 0.06% | r8 (s3) |
| CI | about 20 minutes | 9 min 26 s idle; 16 min 55 s on four cores beside detailed routing | CI dry runs of 2d46603 and 01172f7 |

## RTL

The RTL was frozen at 3769c1c (56,745 cells, 477,931 um2 of standard cells,
523,635 um2 with scan flops, die 4744.66 x 1355.52 um), and the outline is a
goal of the locked limits. Three changes followed, each with its reason:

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

- `make signoff` runs through the finish, the views, sign-off and the own
  checks, but not yet unattended: in run r8 (`runs/r8_r9_layout.rst`) the
  route stage's antenna round (222 nets, 528 diodes) left the router at 5,174
  violations after 42 minutes, and the ECO stopped, so the detailed route's
  database was passed on by hand for both. The route stage now repairs
  antennas on the detailed route only up to 100 nets.
- ECO: it now reads sign-off's own extraction, and its slack before repair
  equals sign-off's (-0.654 ns; r6's own extraction had read -0.314 against
  -0.913). Its setup repair stops with RSZ-0074 on a net whose global route
  reaches 3 of its 10 pins, its reroute ended at 357 violations, and its
  placement check still finds 3 padding misses (r8).
- Sign-off s3 on r8's layout ended `SIGNOFF OPEN` with 25 checks passed.
  Open: setup -0.654 ns at ss on 78 endpoints, the east-to-west paths from
  the peak tracker to detection control through `buf_16` wire repeaters of
  0.3 to 0.4 pF (up to 1.32 ns each in sign-off's extraction); 5,103 pins over
  the 0.75 ns slew limit at ss, mostly `buf_12` and `buf_16` wire repeaters
  over 720 to 1,380 um that the flow's own estimates held to 0.75 ns; 3 pins
  over their capacitance limit; clock-pin slew 241.9 ps at tt on 325 pins;
  222 antenna nets; and `rebuilt`. The next step is to bound the repeaters'
  wire length and check the flow's layer values against sign-off's
  extraction.
- Own checks on r8: scan shift, four-state and hold-buffer area pass; the
  schedule check fails (247 sinks over 3.5 ns, up to 3.616; ram_clock 0.313
  and acc_loop 0.174 off their targets); the floorplan check fails (45 of 353
  read-data loads beyond 30 um, 5 east-end cells outside their region); the
  view check fails on `res_last`'s earliest clock-to-output (0.358 ns later in
  the ss view than in the block, since the view keeps one of its two arcs).
- The result port's field registers are merged from run r9b, whose global
  route read setup -0.192 ns after repair against r8's -0.487, with 49
  overflows against 32, and whose detailed route reached 0 violations after
  28 rounds (208 antenna nets); r9b has no ECO or sign-off run, so the change
  is not signed off.
- Insertion delay misses the 3.5 ns limit with all three clock designs
  recorded (c4 to c9, c10 to c22, c23 to c43); the global route adds the delay
  by detouring the trunk out of the congested channel's met3
  (`runs/g1_clock_global_route.rst`).
- The hand-off views are not committed, since main's RTL has changed since
  r8 wrote them; release 1.0 waits for a `make signoff` that runs through.
- Mutants: survivors 12 (result port, a FIFO slot written after the last word
  has left, seen only on `res_data` while `res_valid` is low), 98 (FFT control,
  a pipe cleared while it is already empty) and 105 (derotator, a register
  reloaded before it is read) cannot be told apart at the ports within the
  specification; a 4-million-cycle comparison of survivor 12's mutant found
  differences only while `res_valid` was low. No test was added for them.
- Record word 5 (the cycle counts) is only range-checked by the bench, not
  compared with the model.
- Power on the workload is 138.0 mW against the plan's 73 mW: the SRAMs take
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
