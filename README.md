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

**The block is not signed off, and no layout of the present RTL is finished.**

Run c83 is `make handoff`, `make handoff-views` and `make signoff RECORD=1`
of baaefe9's RTL with 079e8a7's flow at eight threads, from an empty build
folder (`runs/c83_layout.rst`), since run c82 was lost with its build
machine. Every figure up to the global route repeats c81's: setup +0.005 ns
at ss after the tree, 0.000 ns after the global route's second repair (23
overflows). The detailed route converged to 0 violations in 22 rounds
(4,529 s). The route stage's two antenna rounds each routed to 0 violations
(a pin without access point, DRT-1231, made the stage start again in a
fresh session, as 511e9aa provides) and left 12 antenna nets of 229, with
sign-off's routing check passing. Probe p39 (`runs/p39_eco_passes.rst`) ran
the ECO's three timing passes on the detailed route: each rerouted to 0
violations, and sign-off read setup at ss -0.365, -0.178, -0.033 and -0.010
ns, hold +0.071 ns. The two endpoints left are fed by a net that crosses the
die on 2,900 um of met1, which the slew stage moves up to met3 and met4. c83's
own ECO passes read -0.374, -0.204, -0.047 and -0.0175 ns; its antenna
session crashed in `repair_antennas`, and since 40d1285 the best pass's
layout goes on in that case. c83 was in its slew stage when this commit was
made; the long-net, leaf, insertion, gate-diode and finish stages, the
hand-off views and sign-off follow. On p39 the slew stage's edit was refused
for a clock trunk that it routed again (see Open).

The RTL detects the bootstrap as ATSC A/321 builds it (PN values mirrored about
DC, 749 a symbol; a signaling symbol's B found at lag 504), `COMMIT` reads busy
from any commit written, a ring reset's included, until the core has loaded
it, and no reset changes a register crossing's source while the other side
may copy it. On it the bench passes all 16 items (11 runs), the crossing bench
(`make test-crossings`) passes and the crossing proofs (`make
prove-crossings`) pass for both crossings under any reset of either side.

Every layout and sign-off figure in the table below that does not name c80,
c81, c82, c83 or p39 comes from layouts of the RTL before these changes (c9de1bd's). The last
sign-off known in full, s14 on run c77, ended `SIGNOFF OPEN` with 29 checks
passed and only electrical open (19 pins over the slew limit at ss); run c78
took those to 0, and its sign-off s15 passed 25 checks and failed none
before its report was lost with the machine (its record, `runs/signoff.csv`,
was written). The Liberty views in `handoff/` are c78's, and the skew
schedule's and integration notes' tables and the layout picture are c76's.

![bsd, run c76 routed: ring banks west, working banks east, the end units at both ends](doc/layout.png)

The picture is run c76's final layout, drawn by `scripts/layout_picture.py` from
`build/bsd/final/bsd.def`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`;
`runs/runs.rst` has one line a run, with the commit that each was built from,
and the earlier figures of each target. Timing rests on the SRAM's
typical-only Liberty view, derated by 10%, so SRAM paths are estimates.

| target | limit | measured | run |
|---|---|---|---|
| `clk_core` setup at ss, routed | no negative slack | -0.0175 ns after the ECO's three passes on c83's route stage (-0.374 ns before them), -0.010 ns on p39's like layout, before the edit stages; +0.0764 ns (c78), +0.0777 ns (c77) | c83; p39; s15; s14 |
| hold at ff and tt, routed | no negative slack | +0.0735 ns at ff after c83's ECO passes, +0.0708 on p39's; +0.0601 ns at ff (c78); +0.060 ns at ff, +0.138 at tt (c77) | c83; p39; s15; s14 |
| `clk_core` setup at ss after placement | within 5% (WNS >= -0.625 ns) | +0.005 ns after the tree (c83, c81); -0.107 ns (r3) | c83; c81; r3 |
| shift mode setup at ss | within 5% of 40 ns | +8.592 ns routed (c76) | s13 |
| sync symbol, cycles | 21,000 | 17,344 | bench `test=workload` |
| signaling symbol, cycles | 13,000 | 12,229 (12,241 at the ports) | bench `test=workload` |
| size | about 39,000 cells placed (plan: 34,000 synthesized) | 57,609 synthesized with one flop for each RTL register (c81; sign-off counts 57,361); 115,038 instances after placement, with taps, scan and repair buffers (c81) | c81 |
| starting utilization | 45% | 44.4% at the floorplan (r3), 47.1% placed (c81), 48.5% routed (c76) | r3; c81; c76 |
| insertion delay at every sink | 3.5 ns | 3.156 to 3.498 ns on sign-off's extraction (c77) | c77 (check-schedule) |
| skew outside the groups | 0.6 ns | 0.341 ns (c77) | c77 |
| groups within 0.15 ns of their target, capture registers of their macro pin | 0.15 ns | ram_clock 0.109, acc_loop 0.102, peak_loop 0.009, captures within 0.071 on sign-off's extraction, check passing (c77) | c77 (check-schedule) |
| global route | no overflow | 19 at the first route, 26 after repair, 23 after the second repair, 26 after the antenna stage (c81); 9, 23, 14 (c79) | c81; c79 |
| routing | no violation | 0 router violations after c83's route stage (two antenna rounds, sign-off's routing check passing on each); 0 router violations, sign-off's routing check passing (c78, c77) | c83; s15; s14 |
| antennas | none | 12 nets after c83's route stage (229 on its detailed route); 0 nets (c78, c77) | c83; s15; s14 |
| SRAM address and mask pin slew at ss | 0.10 ns (`make check-sram-slew`) | 0.074 ns at worst, 0 of 176 over, on c81's detailed route | c81 |
| static IR drop per rail | 2% | 1.591% (c77) | s14 |
| power on the workload | plan: about 73 mW | 139.99 mW (c78); 139.95 mW on c56, of which the SRAMs 83.5 and the clock 18.8 (estimate) | s15; s7 |
| clock-pin slew at tt | 150 ps | 143.4 ps, 0 of 8,180 pins over (c77; clocks check passing in s15 on c78) | s14; s15 |
| slew at ss | 0.75 ns (SDC), Liberty's limits | 0 pins, no capacitance miss (c78) | s15 |
| hold buffers at ff | under 8% of cell area | 31 cells, 314 um2 of 712,915 um2, 0.04% (c77) | c77 |
| CI | about 20 minutes | 28 min 55 s on three cores beside c83's slew stage and probe p39, 8 passed, 0 failed (b180bad; later commits change records only); 21 min 39 s beside c83's detailed route (c2b4f87); 40 min 18 s on three cores beside c81's ECO and bench runs, 8 passed, 0 failed (6729f80; later commits change documents, records and flow stages from the route stage on, which CI does not run); 34 min 38 s on three cores beside two layouts (867f1ae); 25 min 13 s beside two layouts (6f2eb1d); 7 min 6 s on an idle machine (fcf609c) | CI dry runs |

## RTL

The RTL was frozen at 3769c1c (56,745 cells, 477,931 um2 of standard cells,
523,635 um2 with scan flops, die 4744.66 x 1355.52 um), and the outline is a
goal of the locked limits. These changes followed, each with its reason:

- 84d2dca: the peak tracker loads its wrap replay into the magnitude
  registers, since s1's worst setup path (-0.169 ns) ran through the replay's
  select from `u_peak.wrap_cycle`.
- 2502560: the timing counts the main peak's position as a signed offset from
  the window. The directed case `late_candidate` (in the `holdoff` bench run)
  failed before it with timing 0x1d33 against 0x1533.
- The result port registers detection control's 108 record-field bits in
  the cycle of `record_valid`, since sign-off s2 found setup -0.913 ns at ss
  on 32 endpoints from `u_detect.record_timing` through the word and FIFO
  multiplexers to `u_result.entry`.
- 95620ca: `res_last` is a register of its own, equal in every cycle to
  `res_valid` AND entry 0's last-word bit, so that the port has one
  clock-to-output path. Yosys `equiv_induct` proved the new result port equal
  to the old at every output (965 of 965 points).
- e39013b: the bootstrap as A/321 builds it. The reference generator walks its
  PN register forward to element 749 and back from there, so value k
  scrambles elements k and 1,498 - k with no store, and the B test's sums
  (`Q`, `Ea`, `Eb`) moved to lag 504. The new case `a321`
  (`tests/a321_case.py`, which shares no code with the model; bench run
  `test=a321`) gave no record on c9de1bd's RTL and its three records now.
- 2bfae77: `COMMIT` bit 0 reads busy from a commit written until the core has
  loaded it, held commits and a ring reset's commit included, and bit 1
  pending while a commit is held behind one not loaded. The committed set and
  the status snapshot have no reset: only a handshake writes them, the slice
  asks for a fresh snapshot after a ring reset, and after a core reset it
  renews the commit over the unchanged committed set. `make test-crossings`
  fails on c9de1bd's RTL and passes now.
- baaefe9: the ring slice makes no commit while its reset asserts. The
  crossing proofs failed on f9a6b40's committed set, since the reset cleared
  the request but not the core's acknowledge; all six proof tasks pass now,
  and the crossing bench's ring reset 15 to 25 ns after a commit edge under
  drifting clocks failed four times with f9a6b40's slice and passes now.

The bench's later changes are recorded in `runs/m4_bench_mutants.rst` and
`runs/m5_unsettled_mutants.rst`; the last, 01e98b0, gives `echo_wrap` a second
bootstrap whose integer offset turns on the first phase of the offset
search's ramp, which kills the default draw's mutant 4.

## Status

Closed:

- Specification, interface, integration notes, the review tables with the
  floorplan review (`doc/design_review.rst`) and the flow notes
  (`doc/flow.rst`).
- Bit-exact reference model and its stimulus cases, with tests that find the
  true timing, offsets and signaling values.
- The RTL at full size with two butterflies a cycle. `signoff --only
  lock,design,bench,mutants,coverage` passes, and CI runs all five.
- Constraints by mode, with the clock-domain crossings listed for sign-off,
  and the crossing proofs and crossing bench in CI.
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
- On c9de1bd's RTL (c77 and c78): setup and hold at every corner and mode,
  clock-pin slew, antennas, slew, the skew schedule and the insertion limit
  met on sign-off's extraction (s14, s15).
- The block is one level, so flat timing across a hierarchy does not apply.

Open (each sign-off miss also stands in `signoff/pending` with its figure):

- No finished layout of the present RTL, so no sign-off of it: c83 is under
  way from an empty build folder (`runs/c83_layout.rst`) and was in its
  slew stage when this commit was made. Its ECO's three passes took setup at
  ss from -0.374 to -0.0175 ns on sign-off's extraction, each reroute clean;
  the ECO's antenna session then crashed in `repair_antennas` (signal 11),
  and 40d1285 passes the best pass's layout on in that case (12 antenna nets
  stay for the later stages). On probe p39's like layout the slew stage's
  edit took the pins over the slew limit at ss from 721 to 532 but was not
  kept: its swap of a delay cell fed by `clock_trunk_4_2_net` routed that
  trunk again and made a launch clock 0.254 ns later (setup -0.122 ns)
  (`runs/p39_eco_passes.rst`). Setup is therefore not yet met on any layout
  of this RTL. The committed hand-off views, skew schedule and integration
  tables and the layout picture are of c9de1bd's RTL.
- No sign-off verdict on a layout built from committed files alone: c77 and
  c78 were built on c71's stages up to the slew stage, whose route, ECO and
  slew stages' input hashes were rewritten by hand. Release 1.0 follows a
  `SIGNOFF PASS` from such a build and is not made.
- The SRAM address and mask pins are held to 0.10 ns by the flow's copy of
  the SRAM Liberty (so `repair_design` meets it) and judged by `make
  check-sram-slew` on sign-off's extraction at ss; sign-off itself holds them
  to the SDC's 0.75 ns design limit (`[[timing.macro_pin]]`), since OpenSTA's
  `set_max_transition` takes no pin.
- An echo of the direct path's strength 504 samples late, the B test's lag,
  bars every sync candidate on the model (m2); up to 498 samples every
  bootstrap is recorded. The sync symbol's own B peaks at lag 504 from about
  its sample 2,780, so a search that resumes in the last 60 or so samples of
  the sync crossing takes no candidate there (specification, Detection).
- The crossing proofs assume the rated clocks, `clk_core` rising between any
  two `clk_ring` edges, and a ring reset of at least four `clk_ring` edges;
  their steps are orderings of edges, not nanoseconds, and metastability
  enters only as a copy's bits taken a step early or late. After a core reset
  the core runs on its reset configuration until the slice renews the commit,
  within ten `clk_ring` cycles, so `clk_ring` is rated from 100 kHz.
- The bench's 11 runs take 57 to 87 s together on a loaded machine (m5:
  57 and 81 s on 01e98b0's bench, 87 s on the bench before it), against the
  40 s that design.json gives, so gate-level simulation and mutants are
  slower. A profile puts 97% of the time in the design
  (`runs/m4_bench_mutants.rst`); the 20 bootstraps the runs play take 40 ms
  of the 56.4 ms simulated.
- Mutants (`runs/m4_bench_mutants.rst`, `runs/m5_unsettled_mutants.rst`): on
  01e98b0's bench (baaefe9's RTL) the default draw passes at 96.7% (29 of 30,
  control 90%, 1,222 s) and seed 5 at 96.7% (control 90%, 1,276 s). The
  default survivors 12, 97 and 108 and seed 4's 0, 3, 14, 18, 28, 30 and
  control 96 are read from the RTL as changing no port output within the
  interface's rates, so no test was found for them. Seed 5's control 95
  starts the search's scan eight cycles early; every sum is still read 14
  cycles after its last term has settled, so only the sync work's count
  changes (record word 5 reads 17,336), which the specification bounds but
  does not fix; that rests on an argument and a unit simulation, not a
  proof. Seed 5's control 93 is unseen only because sign-off starts mutant
  runs from all ones. On the same bench seeds 2, 3 and 6 gave 90% and seed 4
  80% (control 95%, failing, m4's survivors); seed 2's survivor 8, the
  committed ROOT following the working ROOT between commits, is caught since
  6e3d03e (every working register written after a commit and before the
  core's reload), which took seed 2 to 93.3%. Of the other survivors of
  seeds 2 and 3, seed 2's 6 changes record word 5 by one cycle when the
  stream stops right after the sync window, which no run does, and has no
  check; seed 3's control 106 needs a signaling symbol with one admitted peak, and
  probe m6 built none with fewer than 300 on the model (`runs/m6_control_106.rst`;
  not a proof), so it stays a survivor; the rest are read as changing
  no port output (`runs/m5_unsettled_mutants.rst`).
- Record word 5 (the cycle counts) is only range-checked by the bench, not
  compared with the model.
- Power on the workload is 140 mW against the plan's 73 mW: the SRAMs take
  83.5 mW, of which 48 mW is the limits' own addition
  (`runs/w1_power_breakdown.rst`).
- The flow's known limits (the ECO's repair, clock nets under antenna repair,
  repeated code) are listed in `doc/flow.rst`.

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
