# Cleavers-BSD bootstrap detector

`bsd` finds the ATSC 3.0 bootstrap in the front end's 6.144 Msps sample stream
and reports, for each bootstrap, its timing, its fractional and integer carrier
offsets and the signaling values of its three signaling symbols, as one
six-word record on a valid/ready port. It is one flat block in sky130hd
(`sky130_fd_sc_hd`) at 80 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros: four hold the 2,048-sample ring, four the working memory of the
2,048-point transform. The specification is `doc/specification.rst`, the ports
and registers are in `doc/interface.rst`.

The block is not signed off. The first full pass from RTL to GDS (run r2) and
its sign-off run s1 (`runs/s1_signoff.rst`) ended `SIGNOFF FAIL`, with 20
checks passing and `rtl`, `routing`, `antenna`, `drc`, `lvs`, `slack`,
`clocks` and `electrical` failing; every miss stands in `signoff/pending`.

![bsd, routed layout of run r2](doc/layout.png)

## RTL freeze

The RTL is frozen at commit 3769c1c. Its synthesis has 56,745 cells and
477,931 um2 of standard cells (523,635 um2 once the flops are scan flops),
beside the eight macros' 2,276,308 um2. At 45% utilization that gives a die of
4744.66 x 1355.52 um (core 4724.66 x 1335.52 um, 44.4% at the floorplan), which
`signoff/bsd.toml` holds as goals. From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Run r2 was built from the RTL of 348c93d. The one change after it, `res_last`
qualified by `res_valid` in 3769c1c, answers r2's four-state simulation, and
the next layout is built from the frozen RTL.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
Layout figures are from run r2 (flow of 679f40d with the routing and ECO
stages as committed up to 67f78bc, RTL of 348c93d) and its sign-off run s1;
bench and coverage figures from `signoff run --only design,bench,coverage` on
3769c1c. Timing rests on the SRAM's typical-only Liberty view, derated by 10%,
so SRAM paths are estimates.

| target | limit | measured | run |
|---|---|---|---|
| `clk_core` setup at ss, routed | no negative slack | -0.169 ns, 11 of 16,368 endpoints | s1 |
| hold at ff and tt, routed | no negative slack | -0.043 ns at ff (6 endpoints), -0.005 at tt (2) | s1 |
| setup at ff, hold at ss, routed | no negative slack | pass | s1 |
| `clk_core` setup at ss after placement | within 5% (WNS >= -0.625 ns) | -0.260 ns | p6 |
| shift mode setup at ss after placement | within 5% of 40 ns | +11.027 ns | p6 |
| sync symbol, cycles | 21,000 | 17,344 | bench `test=workload` |
| signaling symbol, cycles | 13,000 | 12,229 (12,241 at the ports) | bench `test=workload` |
| size | about 39,000 cells placed (plan: 34,000 synthesized) | 56,765 synthesized; 113,723 instances placed with taps, scan and repair buffers | p6 |
| starting utilization | 45% | 44.4% at the floorplan, 46.6% placed | p6 |
| insertion delay at every sink | 3.5 ns | 3.40 to 4.53 ns at ss, routed | r2 (`make check-schedule`) |
| skew outside the groups | 0.6 ns | 0.475 ns, routed | r2 |
| each group within its target, capture registers within 0.15 ns of their macro | 0.15 ns | ram_clock up to 0.354 ns off, acc_loop 0.131, peak_loop 0.034; captures up to 0.293 ns | r2 |
| routing | no violation | 7,282 router violations after four rounds, 1,544 shorts | r2, s1 |
| antennas | none | 416 nets | s1 |
| static IR drop per rail | 2% | 1.88% (VDD), 1.81% (VSS), fed at the met5 strap ends (estimate, SRAM power from the limits) | s1 |
| power on the workload | plan: about 73 mW | 143.5 mW (estimate) | s1 |
| clock-pin slew at tt | 150 ps | 444 ps worst, 251 of 7,983 pins over | s1 |
| hold buffers at ff | under 8% of cell area | 70 cells, 0.11% | r2 (`make hold-area`) |


## Status

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`)
  and the review table of both review rounds (`doc/design_review.rst`).
- Bit-exact reference model and its stimulus cases, with tests that find the
  true timing, offsets and signaling values.
- The whole RTL at full size with two butterflies a cycle, matching the model
  in unit benches and in all twelve runs of the top-level bench, and frozen.
  `signoff --only lock,design,bench,mutants,coverage` passes (29 of 30 mutants
  caught, 17 of 20 in control logic; 99.59% of lines, 99.04% of branches), and
  CI runs all five.
- Constraints by mode, with the clock-domain crossings listed for sign-off
  (reset, two synchronizer and three qualified schemes; `crossings` passes).
- The flow from RTL to GDS with `make`, each stage rebuilt when the content of
  its inputs changes, and `make signoff`, which rebuilds everything, runs
  `signoff run signoff/bsd.toml` and the project's own checks on the same
  layout, and fails unless all of them pass.
- The own checks: scan shift through all ten chains on the netlist
  (`scripts/scan_shift.py`) and a four-state reset simulation in Icarus
  (`scripts/four_state.py`), both seen to fail on bad inputs (a broken chain,
  a wrong length, a cut netlist, an unreset counter), hold-buffer area
  (`scripts/hold_area.tcl`), the skew schedule (`scripts/check_schedule.tcl`,
  which fails on r2) and the floorplan and utilization check
  (`scripts/check_floorplan.tcl`). On r2 scan shift, hold area (0.11%) and the
  floorplan check pass.
- Sign-off run s1 is recorded in `runs/signoff.csv`.
- The block is one level, so flat timing across a hierarchy does not apply.

Open (each miss also stands in `signoff/pending` with its figure):

- The layout is not clean. Detailed routing was bounded to four rounds to
  reach sign-off within the session and left 7,282 violations, most of them
  met1 shorts and spacing in the centre channel beside the working banks, so
  `routing`, `antenna`, `drc` and `lvs` fail (run r2,
  `runs/r2_first_layout.rst`). The next run needs more rounds, met1's global
  adjustment back at 0.45 and a less crowded channel there.
- Routed timing misses by -0.169 ns of setup at ss (`u_peak.wrap_cycle` to
  `u_peak.pair_low`, 11 endpoints) and -0.043 ns of hold at ff (6 endpoints in
  the offset search). No ECO round was run, since the ECO stage passes an
  unclean route on unchanged.
- `electrical`: 3,867 pins over the 0.75 ns slew limit at ss after routing,
  and SRAM read-data pins (`dout1`) loaded with up to 51 fF against 27.56 fF.
- `clocks`: clock-pin slew reaches 444 ps at tt against 150 ps on 251 pins.
- Insertion delay is 3.40 to 4.53 ns against 3.5 ns (routed, extracted).
  Four trial trees (`runs/c4_clock_trunk.rst`) brought the placed figure only
  from 4.71 to 4.63 ns, since the trunk alone needs 2.2 to 2.6 ns at ss from
  the west edge to its last branches.
- `ram_clock` sinks lie up to 0.354 ns from their target, and capture
  registers up to 0.293 ns from their macro's clock pin, against 0.15 ns.
- `rtl`: 614 of 7,905 registers' next states are not matched to the RTL,
  while `equiv` (final against synthesized netlist) and `gatesim` pass; the
  cause is not yet found.
- The four-state simulation fails on r2's netlist (`res_last` unknown after
  reset). The frozen RTL mends it and its synthesized netlist passes, but no
  layout has been built from it yet.
- The bench runs took 44 to 53 s together on a loaded machine, against a
  budget of 40 s.
- The record's timing is 2,048 samples late when a candidate is taken in the
  last samples of C (specification, Peak and decision).
- Size: 56,765 synthesized cells against the plan's 34,000, and the locked
  planned size (78,000) is twice the specification's estimate.
- Placement leaves the west and east ends and the outer strips nearly empty
  (see the picture); the units planned for the ends are not fenced there.
- CI takes about 28 minutes against the aim of 20, 19 of them in placement,
  where repair to the 0.75 ns slew limit inserts about 4,000 buffers.
- Power on the workload is 143.5 mW, about twice the plan's 73 mW; not yet
  looked into.
- Sign-off run s1 ran in a second checkout, where its `lock` check found
  nothing to compare; CI runs `lock` on every landing.


## Building and testing

The project needs these tools on the path, as installed on the team's build
machines: `signoff` (the sign-off command, version 1.6d), OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and
the sky130A kit under `$PDK_ROOT` with the flow platform files under
`$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/bsd.toml --only lock,design,bench,mutants,coverage`
on the RTL and the bench, the flow through global placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), `signoff run --early` on the placed database, the
floorplan check `scripts/check_floorplan.tcl`, and the reference model's tests
(`python3 -m pytest model`). It ends with a line `N passed, N failed`.

The sign-off command is

    make signoff

which takes a few hours. It builds every stage (`synth`, `scan`, `floorplan`,
`pdn`, `place`, `cts`, `route`, `eco`, `finish`, `handoff`; databases under
`build/bsd/STAGE/`), runs `signoff run signoff/bsd.toml` on the final layout
and then `make scan-shift four-state hold-area check-schedule check-layout`.
`make signoff RECORD=1` also renews `runs/signoff.csv`.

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
| `doc/` | specification, interface, design review, skew schedule |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |
