# Cleavers-BSD bootstrap detector

`bsd` finds the ATSC 3.0 bootstrap in the front end's 6.144 Msps sample stream
and reports, for each bootstrap, its timing, its fractional and integer carrier
offsets and the signaling values of its three signaling symbols, as one
six-word record on a valid/ready port. It is one flat block in sky130hd
(`sky130_fd_sc_hd`) at 80 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros: four hold the 2,048-sample ring, four the working memory of the
2,048-point transform. The specification is `doc/specification.rst`, the ports
and registers are in `doc/interface.rst`, the top owner's notes are in
`doc/integration.rst` and the layout flow is described in `doc/flow.rst`.

**The block is not signed off.**

The present RTL is baaefe9's. Its latest finished layout is run c90's
(`runs/c89_insertion.rst`), built by `make` from committed files on the
build machine: c85 (59acf0a, an empty build folder) up to the ECO, c87
(22610e6 and c52ae0d) from the slew stage, c88 (6ce8fd4) from the long-nets
stage and c90 (18b7623) from the insertion stage, each stage rerun by make
where its inputs' content had changed. Its sign-off ended `SIGNOFF OPEN`: 29
checks pass (setup +0.081089 ns at ss, hold +0.075944 ns, 0 pins over the
slew limit, routing, DRC, LVS, gate-level simulation and mutants among them)
and only antenna is open, with one net (`signoff/pending`). The project's own
`make check-schedule` fails (69 `clk_core` sinks over the 3.50 ns insertion
limit, latest 3.517 ns), so `make signoff` ends not signed off. The figures
are c90's, from the flow of 18b7623, recorded in `runs/c89_insertion.rst`. The
hand-off Liberty views in `handoff/` and the picture are c90's; the skew
schedule's and integration notes' tables are still c76's, of c9de1bd's RTL.

![bsd, run c90 routed: ring banks west, working banks east, the end units at both ends](doc/layout.png)

The picture is run c90's final layout, drawn by `scripts/layout_picture.py` from
`build/bsd/final/bsd.def`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`;
`runs/runs.rst` has one line a run, with the commit that each was built
from. Runs c81, c83 to c90, p39 and s16 are of the present RTL, c76 to c79 of c9de1bd's.
Timing rests on the SRAM's typical-only Liberty view, derated by 10%, so SRAM
paths are estimates.

| target | limit | measured | run |
|---|---|---|---|
| `clk_core` setup at ss, routed | no negative slack | +0.081089 ns finished (sign-off) | c90 |
| hold at ff and tt, routed | no negative slack | +0.075944 ns finished (sign-off) | c90 |
| `clk_core` setup at ss after placement | within 5% (WNS >= -0.625 ns) | +0.005 ns after the tree | c84 |
| shift mode setup at ss | within 5% of 40 ns | +8.592 ns routed | s13 (c76) |
| sync symbol, cycles | 21,000 | 17,344 | bench `test=workload` |
| signaling symbol, cycles | 13,000 | 12,229 (12,241 at the ports) | bench `test=workload` |
| size | about 39,000 cells placed (plan: 34,000 synthesized) | 57,609 synthesized with one flop for each RTL register; 115,038 instances placed, with taps, scan and repair buffers | c84 |
| starting utilization | 45% | 44.4% at the floorplan, 47.1% placed | r3; c84 |
| insertion delay at every sink | 3.5 ns | 3.209 to 3.517 ns on sign-off's extraction, 69 sinks over (miss) | c90 (check-schedule) |
| skew outside the groups | 0.6 ns | 0.308 ns | c90 (check-schedule) |
| groups within 0.15 ns of their target, capture registers of their macro pin | 0.15 ns | ram_clock 0.148, acc_loop 0.060, peak_loop 0.017 on sign-off's extraction; captures within 0.067 | c90 (check-schedule) |
| global route | no overflow | 23 after the second repair, 26 after the antenna stage | c81 |
| routing | no violation | sign-off's routing, DRC and LVS checks passing | c90 |
| antennas | none | 1 net, `net6398` at ratio 597 on met3 (miss) | c90 |
| SRAM address and mask pin slew at ss | 0.10 ns (`make check-sram-slew`) | 0.073 ns at worst, 0 of 176 over, finished layout | c90 |
| static IR drop per rail | 2% | 1.591% | s14 (c77) |
| power on the workload | plan: about 73 mW | 140.433 mW, of which the SRAMs about 83.5 (estimate) | c90; s7 |
| clock-pin slew at tt | 150 ps | 143.4 ps, 0 of 8,180 pins over | s14 (c77) |
| slew at ss and tt | 0.75 ns (SDC), Liberty's limits | 0 pins over at ss, tt and ff | c90 |
| hold buffers at ff | under 8% of cell area | 36 cells, 353 um2 of 706,593 um2, 0.05% | c90 |
| CI | about 20 minutes | 18 min 37 s on four cores beside an insertion run, 8 passed, 0 failed (later commits change hand-off views, documents and records only) | CI dry run of 18b7623 |

## Status

Closed:

- Specification, interface, integration notes, the review tables with the
  floorplan review (`doc/design_review.rst`) and the flow notes
  (`doc/flow.rst`).
- Bit-exact reference model and its stimulus cases, with tests that find the
  true timing, offsets and signaling values.
- The RTL at full size with two butterflies a cycle, frozen at 3769c1c. Each
  later change (84d2dca, 2502560, 95620ca, the result port's record
  registers, e39013b, 2bfae77, baaefe9) gives its reason and test in its
  commit message. On baaefe9's RTL the bench passes all 16 items (11 runs,
  the A/321 case `test=a321` among them), and `signoff --only
  lock,design,bench,mutants,coverage` passes; CI runs all five.
- Constraints by mode, with the clock-domain crossings listed for sign-off.
  The crossing bench (`make test-crossings`) and the crossing proofs (`make
  prove-crossings`, both crossings under any reset of either side) pass and
  run in CI.
- The flow from RTL to GDS with `make`, each stage rebuilt when the content of
  its inputs changes, and `make signoff`, which rebuilds everything, runs
  `signoff run signoff/bsd.toml` and the project's own checks on the same
  layout, and fails unless all of them pass.
- Floorplan from pin traffic: the ring banks turn port 0's edge (72 nets) to
  the centre channel, every read-data pin has its capture register fixed
  beside it, and the end units are fenced into the ends through global
  placement (`runs/r3_r4_layout.rst`).
- Hand-off: `make handoff` writes the GDS, abstract LEF, Liberty views at ss
  and ff (one corner a session, no driving cell), netlists, SPEF, SDC and the
  hold-buffer report; `make check-views` compares the views with the block's
  own timing; `make schedule-table` writes the routed arrivals into
  `doc/skew_schedule.rst`.
- The own checks: scan shift through all ten chains (`scripts/scan_shift.py`),
  the four-state reset simulation (`scripts/four_state.py`), hold-buffer area
  (`scripts/hold_area.tcl`), the skew schedule (`scripts/check_schedule.tcl`),
  the SRAM pin slew (`scripts/check_sram_slew.tcl`), the floorplan and
  utilization check (`scripts/check_floorplan.tcl`) and the view check
  (`scripts/check_views.tcl`). Each was seen to fail on a bad input.
- The block is one level, so flat timing across a hierarchy does not apply.

Open (each sign-off miss also stands in `signoff/pending` with its figure):

- The antenna rule: c90's layout keeps one net over it, `net6398` at
  `_68132_/A3` (ratio 597 on met3 against 400). The insertion stage moved a
  `mux4_2` aside for the `u_fft_memory.bank1` port-0 root and routed its nets
  again, and the gate-diode stage found no free sites with a clear met1 path
  within 20 um (`signoff/pending`).
- The skew schedule (`make check-schedule`, an own check of `make signoff`):
  on c90, 69 `clk_core` sinks over the 3.50 ns insertion limit at ss, 3.503
  to 3.517 ns, in `clock_tap_6_south` (leaves under the south edge of
  `u_fft_memory.bank1`, 1,386 um of wire from the channel) and the clock
  gates `gate_6_5` and `gate_5_6`; ram_clock, acc_loop, peak_loop, skew and
  captures pass. The insertion stage's remaining moves did not reach them; a
  tap nearer those leaves belongs in the clock-tree stage and needs a full
  run (`signoff/pending`, `bsd-schedule`).
- No `SIGNOFF PASS`, so release 1.0 is not made. The skew schedule's and
  integration notes' run tables (`make schedule-table`, `make
  integration-tables`) are still c76's.
- The ECO stage's passes do not route their short nets within their pins'
  box as the slew, long-nets and insertion stages do.
- An echo of the direct path's strength 504 samples late, the B test's lag,
  bars every sync candidate on the model; up to 498 samples every bootstrap
  is recorded (`runs/m2_echo_reach.rst`, specification, Detection).
- The crossing proofs assume the rated clocks, `clk_core` rising between any
  two `clk_ring` edges, and a ring reset of at least four `clk_ring` edges.
  Their steps are orderings of edges, not nanoseconds, and metastability
  enters only as a copy's bits taken a step early or late.
- The bench's 11 runs take 57 to 87 s on a loaded machine against the 40 s
  that design.json gives; 97% of the time is in the design
  (`runs/m4_bench_mutants.rst`).
- Mutants (`runs/m4_bench_mutants.rst`, `runs/m5_unsettled_mutants.rst`,
  `runs/m6_control_106.rst`): the default draw and seed 5 pass at 96.7%;
  seed 4 fails at 80% (control 95%), and seeds 2, 3 and 6 give 93.3%, 90%
  and 90%. The survivors are read from the RTL as changing no port output
  within the interface's rates, except seed 2's 6 (record word 5 off by one
  cycle when the stream stops right after the sync window, unchecked), seed
  5's control 95 (the sync count reads 17,336, bounded but not fixed by the
  specification; argued, not proved) and seed 3's control 106 (it needs a
  signaling symbol with one admitted peak, and none was found).
- Record word 5 (the cycle counts) is only range-checked by the bench, not
  compared with the model.
- After a core reset alone, the bench asks `COMMIT` to read not busy from
  the 14th `clk_ring` edge after the release, which is tighter than the
  documents' bound of 18 cycles; a design within that bound could fail it.
- Power on the workload is 140 mW against the plan's 73 mW; the SRAMs take
  83.5 mW, of which 48 mW is the limits' own addition
  (`runs/w1_power_breakdown.rst`).
- The flow's known limits are listed in `doc/flow.rst`.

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
the test of the flow's shared SPEF reader (`make test-edits`), the crossing
bench (`make test-crossings`, Verilator), the crossing proofs (`make
prove-crossings`, SymbiYosys with Yices and abc, `formal/`) and the reference
model's tests (`python3 -m pytest model`). It ends with a
line `N passed, N failed`.

The sign-off command is

    make signoff

which takes about ten hours at eight threads from an empty build folder.
It builds every stage (`synth`, `scan`, `floorplan`, `pdn`, `gplace`,
`place`, `cts`, `groute`, `antenna`, `droute` for the detailed route,
`route` for its antenna rounds, `eco`, `slew` for the pins
that sign-off finds over the slew limits on the ECO's layout, `longnets`
for gates over the antenna rule and drivers of nets over the slew limit,
`leaves` for register clock pins over the clock-pin slew limit,
`insertion` for clock domains over the insertion limit or off their
group's target, `gatediodes` for gate pins over the antenna rule that one
diode covers, `finish`, then
the hand-off views; databases under `build/bsd/STAGE/`), runs `signoff run
signoff/bsd.toml` on the final layout and then `make scan-shift four-state
hold-area check-schedule check-sram-slew check-layout check-views`. `make check-schedule`
reads sign-off's extraction of the final layout at ss
(`build/signoff/bsd/parasitics/`, or `SCHEDULE_SPEF`) and fails without it. `make signoff RECORD=1`
also renews `runs/signoff.csv`, and `RELEASE=1` runs sign-off with its
release bars (`--release`: nothing may be open), as the release run does.
`make handoff-views` copies the abstract and
Liberty views into `handoff/`, `make schedule-table RUN=NAME` writes the
routed arrivals into `doc/skew_schedule.rst`, and `make integration-tables
RUN=NAME` renews the run tables of `doc/integration.rst` from the hand-off
views and the logs of `make check-schedule` and `make check-views`
(`scripts/integration_tables.py`, tested on `tests/cases/integration/`).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bsd.sv` is the top |
| `tb/` | `bsd_tb.sv`, the self-checking top-level bench (11 runs); `unit/`, unit benches against the model; `netlist/`, the scan shift and four-state benches |
| `model/` | the bit-exact reference model, the stimulus generator and their tests |
| `tests/cases/` | stimulus and expected records, generated by `model/stimulus.py`; `integration/`, inputs of the integration-table test |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the Tcl flow, one script a stage, driven by the `Makefile` |
| `scripts/` | the project's own checks and the flow's scripts |
| `signoff/` | sign-off configuration, locked limits and open items (`pending`) |
| `doc/` | specification, interface, integration notes, flow notes, design review, skew schedule |
| `handoff/` | the abstract and Liberty views, written by `make handoff-views` |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |
