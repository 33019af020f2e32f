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

**The block is not signed off, and no layout of the present RTL is finished.**
The RTL now builds and detects the bootstrap as ATSC A/321 does (PN values
mirrored about DC, 749 a symbol; a signaling symbol's B found at lag 504),
`COMMIT` reads busy from any commit written, a ring reset's included, until
the core has loaded it, and no reset changes a register crossing's source
while the other side may copy it. The bench passes all 16 items (11 runs) on it, with
a new A/321 case built by `tests/a321_case.py`, which shares no code with
the model, and the crossing bench (`make test-crossings`) passes; both fail
on c9de1bd's RTL. The crossing proofs (`make prove-crossings`, SymbiYosys,
abc pdr) pass for both crossings under any reset of either side; on f9a6b40
the committed set's proofs failed, since the slice then made commits while
its reset asserted, and baaefe9 mends that. The SRAM address and mask pins
are held to 0.10 ns by the flow's copy of the SRAM Liberty and by `make
check-sram-slew` (0.071 ns at the global placement of 7f0d3c8, placement
estimate).

Run c81, `make signoff RECORD=1` of baaefe9 from an empty build folder at
eight threads, started at 21:31 (`runs/c81_layout.rst`). Its global route met
setup after the second repair (0.000 ns at ss, 23 overflows; c80 -0.042 ns,
31), the antenna stage left 2 nets and 26 overflows, and its detailed route
was running when this commit was made; sign-off's structure, crossings, size,
equiv, rtl and gatesim checks pass on its netlist and placement. Run c80, the
same of 259f8e8 (the RTL before baaefe9's one-gate mend in the ring slice),
goes on beside it as a probe of the stages after the detailed route
(`runs/c80_a321_layout.rst`): its detailed route converged to 0 violations
in 43 rounds, read setup -0.199 ns at one endpoint and hold +0.074 ns on
sign-off's extraction, with the SRAM address and mask pins at 0.072 ns at
worst, and its route stage was running.

Every layout and sign-off figure below, except those that name c80 or c81, comes
from layouts of the RTL before these changes (c9de1bd's). The last sign-off known in full, s14 on run c77,
ended `SIGNOFF OPEN` with 29 checks passed and only electrical open (19 pins
over the slew limit at ss, worst 0.832 ns); run c78's third long-nets round
took those to 0, and its sign-off s15 passed 25 checks and failed none
before its report was lost with the machine (its record, `runs/signoff.csv`,
was written). c77 and c78 were built on c71's stages up to the slew stage,
whose input hashes had been rewritten by hand (c56's route stage ran at
a8c732a and its ECO at 0fdef83); run c79, a clean build of b9df33a, repeated
c53's stages figure for figure up to the route stage and was stopped in its
ECO (`runs/c79_clean_build.rst`). The Liberty views in `handoff/` are c78's
(s15's `rebuilt` check passed on them); the skew schedule's and integration
notes' tables and the layout picture are c76's.

![bsd, run c76 routed: ring banks west, working banks east, the end units at both ends](doc/layout.png)

The picture is run c76's final layout, drawn by `scripts/layout_picture.py` from
`build/bsd/final/bsd.def` (the SRAM's LEF given by its absolute path, since
KLayout reads LEF paths from the DEF's folder).

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`
(`runs/runs.rst` has one line a run). c77 and c78 are c71's slew layout
through the long-nets stage (two rounds of 44ae824, three of b9df33a), the
leaves, insertion and gate-diode stages, with sign-off runs s14 and s15;
p35 to p37 are the probes before them (`runs/c77_gate_diodes.rst`). c76 is c71's slew layout through the
long-nets stage of 8f303fe and the leaves and insertion stages, with sign-off
run s13; c73 to c75 are the long-nets runs before it and p29 to p34 the
probes (`runs/c73_long_nets_corridors.rst`). c71 is c67's layout through the clock
insertion stage of 2430036, with sign-off run s12; c69 is the same at
cae99d4 (the insertion stage's first version) with sign-off run s11; c68,
c70 and c72 ran the long-nets stage, whose edit was refused, and p23 to p28 are
the probes on c67's layouts (`runs/c68_long_nets_insertion.rst`). c67 is c56's ECO database through c65's
slew stage edit, the antenna session and leaves stage of 76599ca, with
sign-off run s10; c65 and c66 are the runs before it, p8 to p21 the
probes on c64's and c65's layouts and p22 one on c67's (`runs/c65_long_nets_up.rst`). c64 is c56's ECO
database through the slew stage of fe5a31d, with sign-off run s9; c60 to c63
and p4 to p7 are the runs and probes of that stage before it
(`runs/c63_slew_stage.rst`). c56 is c53's build from its detailed
route with branch c53's route stage (a8c732a) and ECO (0fdef83), with
sign-off run s7 (and s8 on the same ECO database with 2d04606's final stage);
p2 and p3 are ECO probes on c53's ECO layouts. Figures of r10 and s4 come from a clean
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
| `clk_core` setup at ss, routed | no negative slack | +0.0764 ns (c78, slack check passing in s15); +0.0777 ns (c77, passing in s14); +0.093 ns (c76, slack check passing); +0.095 ns (c71); +0.100 ns (c67); -0.032 ns on 1 endpoint after c64's slew stage; -0.031 ns on 1 endpoint: -0.498 on the route, -0.047 and -0.027 after ECO passes 1 and 2, -0.031 after the antenna round (c56); -0.117 ns after one ECO pass (r13f) | s15; s14; s13; s12; s10; s9; s7; s6 |
| hold at ff and tt, routed | no negative slack | +0.0601 ns at ff (c78, s15's record); +0.060 ns at ff, +0.138 at tt (c77, as c76); +0.060 ns at ff, +0.138 at tt (c76, as c71); +0.055 ns at ff, +0.113 at tt (c67); +0.061 ns at ff, +0.139 at tt (c64); +0.060 ns at ff, +0.138 at tt (c56) | s15; s14; s13; s12; s10; s9; s7 |
| `clk_core` setup at ss after placement | within 5% (WNS >= -0.625 ns) | -0.107 ns | r3 |
| shift mode setup at ss | within 5% of 40 ns | +8.592 ns routed (c76, as c71, c67 and c64); +10.064 ns after placement (r3) | s13; r3 |
| sync symbol, cycles | 21,000 | 17,344 | bench `test=workload` (s4) |
| signaling symbol, cycles | 13,000 | 12,229 (12,241 at the ports) | bench `test=workload` (s4) |
| size | about 39,000 cells placed (plan: 34,000 synthesized) | 56,950 synthesized with one flop for each RTL register; 71,740 placed cells in sign-off's count; 114,716 instances after placement, with taps, scan and repair buffers | s7; r13 |
| starting utilization | 45% | 44.4% at the floorplan, 47.1% placed, 48.5% routed | r3; r13; c76 (check-layout) |
| insertion delay at every sink | 3.5 ns | on sign-off's extraction: 3.156 to 3.498 ns (c77); on sign-off's extraction: 3.156 to 3.497 ns (c76); 3.156 to 3.491 ns (c71, after the insertion stage routed the trunk branch that the slew stage had routed again); 3.123 to 3.599 ns, `u_derot`'s partial registers among those over (c67, after the long nets moved up to the trunk's layers); 3.123 to 3.576 ns, 59 sinks over, all below the engine gate's domain (c64); on the platform's extraction rules 2.908 to 3.457 ns (c56); 3.40 to 4.53 ns routed (r2) | c77 (check-schedule); c76, c71 (check-schedule); c67; c64; c56; r2 |
| skew outside the groups | 0.6 ns | 0.341 ns (c77); 0.341 ns (c76); 0.335 ns (c71); 0.476 ns among `clk_core`'s unscheduled sinks on sign-off's extraction (c67); 0.453 (c64); 0.549 on the platform's rules (c56); 0.247 ns after the tree (c19) | c77; c76; c71; c67; c64; c56; c19 |
| groups within 0.15 ns of their target, capture registers of their macro pin | 0.15 ns | on sign-off's extraction: ram_clock 0.109, acc_loop 0.102, peak_loop 0.009, captures within 0.071, check passing (c77); on sign-off's extraction: ram_clock 0.108, acc_loop 0.107, peak_loop 0.017, captures within 0.071, check passing (c76); ram_clock 0.108, acc_loop 0.107, peak_loop 0.016, captures within 0.072 (c71); ram_clock 0.158 off (fails), acc_loop 0.114, peak_loop 0.063, captures within 0.071 (c67); all pass with ram_clock 0.142 (c64); ram_clock 0.213 off (c56, p5) | c77 (check-schedule); c76, c71 (check-schedule); c67; c64; p5 |
| global route | no overflow | 20 at the first route, 28 after repair, 31 after the second repair, 32 after the antenna stage, setup -0.042 ns (c80, the present RTL); 9 at the first route, 23 after repair, 14 after the second repair (c79, clean build, as c53); 0 at the first route, 34 after the second repair (r13); 14 after the second repair with the clock change of branch cts-probe (c53); 38 (r12); 49 (r10); 91 (r2) | c80; c79; r13; c53; r12; r10; r2 |
| routing | no violation | 0 router violations and sign-off's routing check passing after the three long-nets rounds, the insertion stage and the gate-diode stage (c78, s15) and after two rounds (c77, s14); 0 router violations and sign-off's routing check passing after the long-nets stage's edit (182 nets routed again, its first to pass the routing check), the leaves stage and the insertion stage (c76); after the insertion stage's two edits (c71); after the slew stage's edit, which routed 182 nets again, and the leaves stage (c67); after c64's slew edit and c56's ECO; the route stage's antenna round on the detailed route's own layout stuck at 11 violations in one spot (c53 to c58); 7,282 after four bounded rounds (r2) | s15; s14; s12; s10; s9; s7; c53 to c58; r2 |
| antennas | none | 0 nets (c78: the long-nets stage in three rounds and the gate-diode stage; antenna check passing in s15); 0 nets (c77, s14: the gate-diode stage joined 12 diodes by hand); 9 nets (c76: the long-nets stage's receiver buffers kept; 4 clock nets, a gate with 0.109 ns of slack, two receivers still over, two buffer inputs; a second round took 9 to 7 in probe p34); 73 nets (c71, as c67; the long-nets stage's receiver buffers were refused with their reroute, c68 to c74); 73 nets (c67: the long nets moved up to met3 and met4 broke the rule on 52 more, and the slew stage's diode round was refused); 21 nets after the ECO's antenna round (c56, c64); 226 nets, no antenna round applied (r13f); 416 (s1) | s15; s14; s13; s12; s10; s9; s7; s6; s1 |
| static IR drop per rail | 2% | 1.591% (c77); 1.591% (28.6 mV) (c76); 1.590% (c71); 1.591% (c67); 1.590% (c64, c56); 1.583% (r13f); 1.88% (r2) | s14; s13; s12; s10; s9; s7; s6; s1 |
| power on the workload | plan: about 73 mW | 139.99 mW (c78, s15's record); 140.0 mW (c77); 140.0 mW (c76, as c71); 140 mW (c67); 139.96 mW (c64); 139.95 mW, of which the SRAMs 83.5 and the clock 18.8 (estimate) (c56) | s15; s14; s13; s12; s10; s9; s7 |
| clock-pin slew at tt | 150 ps | 143.4 ps, 0 of 8,180 pins over (c77; clocks check passing in s15 on c78); 143.4 ps, 0 pins over (c76, as c71 and c67); 143.4 ps, 0 of 8,180 pins over (c67, after the leaves stage moved ten sinks); 153.5 ps on 33 pins (c64, c56); 255.2 ps on 326 (r13f); 444 ps on 251 (r2) | s14; s15; s13; s12; s10; s9; s7; s6; s1 |
| slew at ss | 0.75 ns (SDC), Liberty's limits | 0 pins (c78: electrical check passing in s15, after the long-nets stage's third round and its logic sizing); 19 pins at ss, none at tt or ff, worst _92437_/A2 0.832 ns (c77); 59 pins, none at tt or ff, worst wire4148/A 0.947 ns, no capacitance miss (c76: the long-nets stage took 250 diodes off slow nets behind receiver buffers and sized 18 drivers up; a second round took its 75 to 40 in probe p34); 300 pins, none at tt or ff, worst 1.075 ns (c71: a larger root took a port clock net's 15 pins under); 315 pins, none at tt or ff, worst wire4148/A 1.075 ns, no capacitance miss (c67); 552 pins, 12 at tt, 2 at ff, worst 1.707 ns (c64); 637 pins (c56); 1,152 pins (r13f); 5,103 pins and 3 capacitance misses (r8) | s15; s14; s13; s12; s10; s9; s7; s6; s3 |
| hold buffers at ff | under 8% of cell area | 31 cells, 314 um2 of 712,915 um2, 0.04% (c77); 31 cells, 314 um2 of 712,590 um2 (c76) | c77; c76 |
| CI | about 20 minutes | 25 min 13 s beside c80's detailed route and c81's global route, 8 passed, 0 failed (6f2eb1d; later commits change only documents and records); 24 min 59 s beside c80's detailed route, c81's place stage and three mutant draws, 8 passed, 0 failed (9b5e70f); 21 min 50 s beside c80's detailed route at eight threads, 7 passed, 0 failed (2ed6e43; later commits change only documents and records); 25 min 59 s beside c80's detailed route at eight threads and a bench run, 7 passed, 0 failed (55a437a); 17 min 42 s beside c80's place stage, 7 passed, 0 failed (1c4c308); 12 min 36 s beside the ECO (cab18cc); 8 min 56 s beside detailed routing (b965def); 7 min 6 s on an idle machine (fcf609c); 9 min 26 s idle; 16 min 55 s on four cores beside detailed routing | CI dry runs of 6f2eb1d, 9b5e70f, 2ed6e43, 55a437a, 1c4c308, cab18cc, b965def, fcf609c, 2d46603 and 01172f7 |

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
  synthesized cells.
- e39013b: the bootstrap as A/321 builds it. The reference generator walks its
  PN register forward to element 749 and back from there, so value k
  scrambles elements k and 1,498 - k with no store, and the register runs on
  by 749 values a symbol; the B test's sums (`Q`, `Ea`, `Eb`) moved to lag
  504, with port-0 reads of words n - 520, n - 504 and n - 1008, and the
  window in which a lag-504 peak bars a sync candidate moved with them. The
  model, the stimulus and every case moved with it. The new case `a321`
  (`tests/a321_case.py`, bench run `test=a321`) gave no record on c9de1bd's
  RTL (the detector was back in its waiting state during the first
  bootstrap's signaling symbols) and its three records now.
- 2bfae77: `COMMIT` bit 0 reads busy from a commit written until the core has
  loaded it, held commits and a ring reset's commit included, and bit 1
  pending while a commit is held behind one not loaded (the bench's `config`
  run read 2 after a ring reset on c9de1bd's RTL). The committed set and the
  status snapshot have no reset: only a handshake writes them, the slice asks
  for a fresh snapshot after a ring reset, and after a core reset the slice
  renews the commit over the unchanged committed set, so the core runs on
  its reset values for about 10 to 20 `clk_ring` cycles before it loads it.
  `make test-crossings` fails on c9de1bd's RTL (a source changed 0.7 ns
  before a copy edge under a swept reset) and passes now.
- Together (259f8e8): 57,608 synthesized cells (c80), bench 17 of 17, sync
  17,344 and signaling 12,229 cycles as before.
- baaefe9: the ring slice makes no commit while its reset asserts. The
  crossing proofs (`make prove-crossings`) failed on f9a6b40's committed set,
  since the reset cleared the request but not the core's acknowledge, so the
  slice rewrote the committed set at every `clk_ring` edge of the reset while
  the core might load the commit made before it; all six proof tasks pass now.
  The crossing bench now also resets the ring 15 to 25 ns after a commit edge
  under drifting clocks, which failed four times with f9a6b40's slice (the
  core loading within 0.155 to 0.765 ns of a change) and passes now.
- The bench (m4, `runs/m4_bench_mutants.rst`): one ring of noise less before
  a bootstrap in four cases, the front-end reset run folded into the reset
  sweep (11 runs, 16 items), record words 1 and 5 compared with `LAST_TIMING`
  and `CYCLES`, `COMMIT` read after each core reset alone, and three cases
  tuned for survivors (two_paths' third signaling value, holdoff's late symbol
  1, the result run's last word held in the FIFO).
- The bench (m5, `runs/m5_unsettled_mutants.rst`): `echo_wrap` goes on with
  a second bootstrap that also arrives one subcarrier up and 60 samples late,
  whose integer offset turns on the first phase of the offset search's ramp
  (2,065 us more simulated time), and which kills the default draw's mutant 4.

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

- Setup and hold at every corner and mode, and clock-pin slew at tt: sign-off's
  slack and clocks checks pass on c78 (s15: setup +0.0764 ns at ss, hold
  +0.0601 ns at ff) and on c77 (s14: setup +0.0777 ns, hold +0.0601 ns at
  ff and +0.1377 at tt, worst register clock pin 143.4 ps), as on c76 and
  c71.
- Antennas and slew: sign-off's antenna check passes on c77 (s14) and c78
  (s15), and its electrical check on c78 (s15: no pin over the slew limit at
  any corner, no capacitance miss).
- Insertion delay and the skew schedule on sign-off's extraction: the schedule
  check passes on c77 (`clk_core` sinks 3.156 to 3.498 ns, skew 0.341 ns,
  ram_clock, acc_loop and peak_loop within 0.109, 0.102 and 0.009 ns of their
  targets, capture registers within 0.071 ns of their macro pin), on c76 and
  on c71; it did not run on c78.
  The clock insertion stage (`flow/insertion.tcl`,
  `runs/c68_long_nets_insertion.rst`) found the cause of c67's 663 misses:
  the slew stage's swap of a trunk-fed delay cell had the trunk branch
  `clock_trunk_3_1_net` routed again by the global router's guides, 661 to
  1,127 um and 0.120 to 0.173 pF (probe p24). Its phase 1 routes such a
  branch within its pins' box (663 to 1 miss, p25, and again in c76);
  phase 2 times delay cells, a trunk-fed root grown in its own place (the
  trunk's wire kept, the cells in the way pushed along the row) and a port's
  pin cell, and keeps what sign-off and the schedule's arithmetic accept
  (u_fft_memory.bank1's port-0 root to a `clkbuf_16`: 1 to 0, p27b and
  c76). Each phase is kept only when the routing check passes and sign-off's
  figures keep. All own checks pass on c76.
- Long-nets stage (`flow/long_nets.tcl`, between the slew and leaves
  stages, `runs/c73_long_nets_corridors.rst`, `runs/c77_gate_diodes.rst`),
  in three rounds, each an edit judged by sign-off on the round before's
  layout: each gate over the antenna rule on a signal net with 0.3 ns of
  setup slack gets a receiver buffer sized from the rule (its input's gate
  area brings the ratio under half the limit); a gate that is itself a
  buffer's input gets a diode where one covers it; a slow net that carries
  diodes loses them, each of its gates that would be over half the rule
  without them taking a receiver sized from `check_antennas -verbose`;
  buffers driving nets over the slew limit go one size up, logic gates of
  size 2 at most to the same function twice as strong, and a slow net with
  one load whose driver has no larger size gets a `buf_12` at the middle of
  its own route. New and changed cells move clear of the clock wires' li1
  and met1 after legalization (c68 and c72 had shorted a clock leaf at a
  receiver's pin); a changed net that had a wire is routed again in that
  wire's gcells, since the incremental global route took bank 1's
  write-data nets round the macro (900 to 3,700 um, c73 and c74); a signal
  net that the routing check finds too close to a clock wire is routed again
  with every clock wire held and the clock's shapes at the miss covered by
  obstructions of their own extent, since the router reads a held wire of
  the trunk's rule at the layer's default width (c74, p33). Its antenna
  count comes from `scripts/antenna_figures.py` (seen to fail on a report
  without the antenna check, on an unreadable count and on a missing file).
  In c77 (two rounds) its rounds took the slew pins at ss from 315 to 58 and
  34 and the antenna nets from 73 to 9 with setup at +0.100 ns; in c78
  (three rounds, logic gates sized up) from 315 to 50, 16 and 15, and the
  antenna nets from 73 to 11, 8 and 5; the insertion stage then took the
  last 15 (one ram_clock net) to 0.
- Gate-diode stage (`flow/gate_diodes.tcl`, after the insertion stage,
  `runs/c77_gate_diodes.rst`): each gate pin over the antenna rule whose
  ratio one diode covers gets a `diode_2` on the nearest free pair of sites,
  joined by hand with a met1 wire from the net's own met1 (or a new
  met1-to-met2 via on its met2) to an li1-to-met1 via on the diode's pin,
  drawn only where every metal and cut of other nets, cells and the supply
  grid keeps the layer's spacing, and appended to the net's wire; the router
  does not join a new pin to a held clock net (p30), and a signal net routed
  again can take a slower path (c73). In c77 it joined 12 diodes (seven on
  four clock nets), the routing check passed at once, and sign-off s14 read
  0 antenna nets with routing, DRC and LVS passing; in c78 it joined 8
  (seven on clock nets) and s15's antenna and routing checks passed.

Open (each miss also stands in `signoff/pending` with its figure):

- No layout of the present RTL. Run c81 (baaefe9, from an empty build
  folder) is under way (`runs/c81_layout.rst`), and c80 (259f8e8) beside it;
  every other layout, timing, power and sign-off figure in this file is of
  c9de1bd's RTL, and the
  committed hand-off views, skew schedule and integration tables are c78's
  and c76's.
- The SRAM address and mask pins are held to 0.10 ns by the flow's copy of
  the SRAM Liberty (so `repair_design` meets it) and judged by `make
  check-sram-slew` on sign-off's extraction at ss; sign-off itself holds them
  to the SDC's 0.75 ns design limit (`[[timing.macro_pin]]`), since OpenSTA's
  `set_max_transition` takes no pin. On c80's detailed route (259f8e8's
  RTL) they read 0.072 ns at worst on sign-off's extraction at ss, none of
  176 over 0.10 ns; no final-layout figure exists yet.
- An echo of the direct path's strength 504 samples late, the B test's lag,
  bars every sync candidate on the model (m2); up to 498 samples every
  bootstrap is recorded. The sync symbol's own B peaks at lag 504 from about
  its sample 2,780, so a search that resumes in the last 60 or so samples of
  the sync crossing takes no candidate there (specification, Detection).
- The crossing proofs (`make prove-crossings`, SymbiYosys) assume the rated
  clocks, `clk_core` rising between any two `clk_ring` edges, and a ring
  reset of at least four `clk_ring` edges; their steps are orderings of
  edges, not nanoseconds, and metastability enters only as a copy's bits
  taken a step early or late.
- The bench's 11 runs take 57 to 87 s together on a loaded machine (m5:
  57 and 81 s on 01e98b0's bench, 87 s on the bench before it), against
  the 40 s that design.json gives, so gate-level simulation and mutants are
  slower. A profile puts 97% of the time in the design (the offset search 28%,
  the SRAM model's delays 17%); the 20 bootstraps the runs play take 40 ms of
  the 56.4 ms simulated.
- No sign-off verdict on a layout built from committed files alone. c77
  and c78 were built on c71's stages up to the slew stage, whose route, ECO
  and slew stages' input hashes were rewritten by hand (see above). c78's
  sign-off s15 ran to its end, but its verdict, its `rtl`, LVS, mutants and
  DRC results and the own checks were lost with the machine
  (`runs/c77_gate_diodes.rst`). A `make signoff RECORD=1` from a clean
  checkout takes about ten hours at eight threads (r13's stage times up to
  the route stage, c76 to c78's after it). Run c79, such a build, was
  stopped in its ECO stage (`runs/c79_clean_build.rst`); its stages so far
  repeat c53's figures exactly. Release 1.0 follows a `SIGNOFF PASS` from
  such a build and is not made.
- The antenna rule's clock nets are mended only by the gate-diode stage's
  hand-drawn wires: the router does not join a diode to a held clock net
  (p30), and routed again not held on guides from their own wires they kept
  no open but left met1 spacing and met3 and met4 minimum-area misses, and
  three of the four still over the rule (p32). `check_antennas` on a net
  whose diodes are disconnected while its wire still reaches them reads no
  violation where there is one (p31); the long-nets stage reads the intact
  net's `-verbose` report. The gate-diode stage leaves a gate pin that one
  diode does not cover (none in c77 or c78).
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
  with RSZ-0074), and makes each of its three timing passes in a session of
  its own, keeping a pass only when sign-off's routing check passes on it
  and sign-off's slack check reads better slack (`scripts/slack_figures.py`,
  seen to fail on a missing report, a report without the figures and an
  unparsable total). Cells on clock nets are held dont_touch through the
  repair, a cell with swapped pins counts as changed (probe p2 found swaps
  left unrouted before), and the antenna round runs in a session of its own
  on the best layout. In c56: -0.498 ns on the route, -0.047 and -0.027 ns
  after passes 1 and 2, the third pass (-0.053 ns) not kept, and the
  antenna round took 204 nets to 21 with 0 router violations and the
  routing check passing. Its estimate of a changed net reads 0.19 to
  0.33 ns above sign-off's figure (probes p2 and p3), so a pass gains
  little, and a larger margin (0.3 ns, p3) moved more cells for 5 ps;
  `repair_design` on the routed layout stopped with RSZ-3006 (p3b). Clock
  nets are held FIXED through reroutes, which the router does not honour in
  every case, and not yet as special nets in a scratch session as the
  sign-off guide describes (listed in `bsd-eco`).
- Route stage antenna rounds: r13's rounds left clock nets open (fixed:
  clock wires written back, rules restored, r13e) and every round's layout
  is kept only when sign-off's routing check passes on it. On c53's
  detailed route the round (204 nets) stops at 11 router violations among
  eight nets in a crowd of a222oi_1 cells, unchanged over its last rounds.
  A retry for up to 100 leftover violations now takes the round's diodes
  near them out, puts the nets that lose one back as they were before the
  round and routes the other named nets again (`clear_violating_nets` in
  `flow/wires.tcl`); routing the nets again alone (c54) or without their
  new diodes (c55) brought the violations back, and with nets put back the
  router stopped with DRT-0206 on one of them (`net2466`: c56 written
  ROUTED, c57 FIXED, c58 with its guides put back too, branch c57 only), so
  the route stage passed the detailed route's layout on in c56 and the
  ECO's round did the repair. Next: hold the spot's nets as special nets,
  or leave them without diodes.
- The slew stage still routes a trunk net again when it swaps a trunk-fed
  delay cell (c65's `clock_delay_1154973`); the insertion stage mends that
  after the leaves stage. The schedule check reads sign-off's extraction of
  the final layout at ss (probe p5: on c56's layout the platform's rules
  had read the latest `clk_core` sink at 3.457 ns, sign-off's 3.575).
- Slew stage (`flow/slew.tcl`, `runs/c63_slew_stage.rst`,
  `runs/c65_long_nets_up.rst`): it mends the pins that sign-off finds over
  the slew limits on the ECO's layout and keeps its edit only when sign-off's
  figures improve (`scripts/slew_figures.py`, seen to fail on a report
  without the electrical check and on a count it cannot read). Long nets
  (loads over 200 um away, driven by buffers), nets that it sizes or leaves
  with over 100 um of met1 and met2 guides, and the nets of the paths under
  0.05 ns of setup slack keep their global route but have its long met1 and
  met2 runs moved up to met3 and met4 (`raise_guides` in `flow/wires.tcl`):
  the global router had put the repeater buses of the east cluster on met1
  along the south strip (1,823 nets ran over 200 um of met1 in c64), at
  0.893 ohm/um against met3's 0.157. In c65 that edit (122 nets) took
  sign-off's setup from -0.031 to +0.100 ns and the slew pins at ss, tt, ff
  from 637, 12, 2 to 315, 0, 0. The long nets still detoured by the south
  strip (now on met3 and met4) keep most of the 315. A domain over the
  insertion limit whose delay cell ahead of its root is already the
  shortest has that cell swapped for the buffer that puts its latest sink
  nearest under 3.48 ns, timed in place (the engine gate's `clkbuf_2` as a
  `buf_12`: 3.575 to 3.477 ns). Its antenna rounds place diodes themselves,
  since `repair_antennas` crashes on this layout (c61 to c64, p7) and
  `-jumper_only` changes only the global route (p8); a round is kept only
  when the reroute is clean, fewer nets break the rule, the routing check
  passes and sign-off's figures are no worse. In c65 the round let the
  global router route the nets again, which put the moved nets back on met1
  (setup -0.208 ns, refused now by the figures); in c67 the nets kept their
  guides, 52 of 73 nets stayed over the rule and the 4 clock nets given
  diodes were left open, so the round was refused. Where the routing check
  finds a signal net too close to a clock trunk's wire, that net is routed
  again with the trunk not held (`routing_check_mended`; p16 and p17).
  Clock leaves routed on met3 and met4 gave one more pin over (p13), and the
  stage only reports leaves.
- Leaves stage (`flow/leaves.tcl`): a leaf with register clock pins over
  145 ps at tt hands up to four of its slowest sinks, each to the nearest
  leaf of the same master on the same feeder net that stays under 135 ps
  within 150 um, and the changed leaf nets are routed again within their
  pins' box; sign-off judges the edit on its own. In c67 ten sinks moved
  among nine leaves: clock pins over 150 ps at tt 33 to 0 (worst 143.4 ps),
  setup and slew unchanged, hold +0.0547 to +0.0548 ns.
- Repeated code in the flow, as the `duplicates` tool lists it: the
  placement-miss count, the reading of sign-off's SPEF with its divider, the
  cell snapshot and locked legalization of an edit and the sign-off call of
  the long-nets and gate-diode stages (`judge`, which the slew stage calls
  without the antenna check) are shared in `flow/edits.tcl` (tested by
  `make test-edits` on a one-inverter case that it writes). The SPEF reader
  and the placement-miss count ran in c79's ECO; the other moved procedures
  have not yet run in a full flow. Left: `flow/insertion.tcl`'s sink list repeats
  `scripts/check_schedule.tcl`'s; within `flow/long_nets.tcl` the walk over
  a wire's shapes is written three times (`wire_boxes`, `clock_low_shapes`,
  `routing_check_held`), `raise_met1_guides` repeats the met1 half of
  `raise_guides` in `flow/wires.tcl`, and `routing_check_held` repeats the
  parsing of `routing_check_mended`; the gate-diode stage's acceptance
  repeats the leaves stage's in shape; `flow/slew_antenna.tcl` repeats
  pieces of `flow/eco_antenna.tcl`; and `signoff_figures` in
  `flow/wires.tcl` repeats `judge`. `flow/wires.tcl` is an input of the
  route stage, so those are to be shared with its next change.
- The routing gate reads the routing items of sign-off's report
  (`scripts/routing_items.py`), so a pending row for a passing check no
  longer refuses a clean layout; c56's ECO used it on each pass and round.
- `reroute` in `flow/config.tcl` is no longer called (the route and ECO stages
  call `reroute_holding_clocks` in `flow/wires.tcl`); it is left in place so
  that r13's stages before the detailed route stay valid, and goes with the
  next change of `flow/config.tcl`.
- During r10's own checks, `make` ran the ECO stage once more, since its
  passed-on database kept the route's date; the database was dated by hand to
  stop further reruns, and the ECO now dates it itself.
- Clock stage (656e16a: a buffer between a large group's root and each part
  of its leaves, leaves bounded to 300 um, the balancing of run c52,
  `runs/c47_clock_balancing.rst`): on the platform's extraction rules every
  `clk_core` sink of c56's final layout lay within 3.5 ns (2.908 to 3.457
  ns); on sign-off's extraction the engine gate's domain reached 3.576 ns
  (c64), which the slew stage now shortens, and the 33 clock pins over
  150 ps at tt on four leaves (c64) are now mended by the leaves stage (0 in
  c67). The insertion limit and ram_clock's target, missed on c67's layout
  after the slew stage routed a trunk branch again, are met on c71's. The three earlier designs (c4 to c9, c10 to c22, c23 to c43) and
  the global route's detour of the trunk (`runs/g1_clock_global_route.rst`)
  are recorded.
- Mutants (`runs/m3_mutant_draws.rst`, `runs/m4_bench_mutants.rst`,
  `runs/m5_unsettled_mutants.rst`): on 01e98b0's bench (baaefe9's RTL) the
  default draw passes at 96.7% (29 of 30, control 90%, 1,222 s) and seed 5
  at 96.7% (control 90%, 1,276 s). Default mutant 4 (the offset search's
  ramp started at the wrong phase) is caught by `test=echo_wrap`, whose second
  bootstrap also arrives one subcarrier up and 60 samples late: the magnitude
  estimate depends on the angle, so that mutant moves the choice by 8%. The
  default survivors 12, 97 and 108 and seed 4's 0, 3, 14, 18, 28, 30 and
  control 96 are read from the RTL as changing no port output within the
  interface's rates (m4 gives each reading), so no test was found for them.
  Seed 5's control 95 (m4's 96) starts the search's scan eight cycles early;
  every sum is still read 14 cycles after its last term has settled, so only
  the sync work's count changes (record word 5 reads 17,336), which the
  specification bounds but does not fix. Seed 5's control 93 (m4's 94) is
  unseen only because sign-off starts mutant runs from all ones. Seed 4 gave
  80% (control 95%) on 2d2b6dd and was not drawn on 01e98b0's bench, nor were
  seeds 2, 3 and 6.
- Record word 5 (the cycle counts) is only range-checked by the bench, not
  compared with the model.
- Power on the workload is 140 mW (s10) against the plan's 73 mW: the SRAMs take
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
| `doc/` | specification, interface, integration notes, design review, skew schedule |
| `handoff/` | the abstract and Liberty views, written by `make handoff-views` |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |
