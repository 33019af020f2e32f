Probe m4: bench time and the mutants it leaves
==============================================

Sign-off asks for the bench's runs to take under 40 s together, since gate-level simulation and the mutant
draws repeat them many times. On f9a6b40 the twelve runs took 64 s of processor time in ``signoff run
signoff/bsd.toml --only lock,design,bench -j 4`` in a quiet hour and 92 to 95 s in a busy one. We looked for
where the time goes, shortened what could be shortened without losing a check, and then answered the
survivors of the mutant draws listed in ``runs/m3_mutant_draws.rst``. All runs were on cores 8 to 12 while
run c80's router used eight threads on any core.

Where the time goes
-------------------

Every run pays about 1.1 to 1.6 s of processor time for each millisecond it simulates, and the runs
simulated 58.5 ms together. A sampling profile of the workload, result, config and holdoff runs (``perf``
over a build with Verilator's ``--prof-cfuncs``) put the time in the design, not in the bench:

.. list-table::
   :header-rows: 1

   * - share of samples
     - where
   * - 27 to 28%
     - ``offset_search``, whose carry-save accumulators are evaluated bit by bit in every cycle
   * - 17%
     - Verilator's scheduler of delayed assignments, mostly for the SRAM model's ``#1`` and ``#3`` in each
       of 16 ports in every cycle
   * - 8%
     - trigger evaluation, once for each time step (two clk_core edges, the SRAM model's two delays, and the
       clk_dfe and clk_ring edges)
   * - 7 to 8%
     - ``correlator``
   * - 6 to 8%
     - ``butterfly``, then ``fft_memory`` (4%) and every other unit below 2.5%
   * - about 3%
     - the bench: its three clock processes, the drivers of dfe, res_ready and the ring, and the checkers

A bench that only clocks the design and streams the workload case took 8.8 s against 9.5 s for the
workload run (least of five runs each on one core), so no rework of the bench's processes can save more
than about 8%. Ring polling, the ring's noise flits, the watchdog (one event a microsecond) and ``$display``
(30 to 60 lines a run) are each below 1%. The Verilator options are sign-off's (``-O1``, four output
groups), and the bench sets only its timescale.

The time therefore follows the simulated time, and most of that is bootstraps, 2.0 ms each. The runs play
19 whole bootstraps and parts of nine more, as the cases need them, which is 38 ms before any lead, gap,
lone sync symbol or pause.

The rate depends on the machine's load more than on the bench. On c4752b7 the twelve runs of that time
simulated 48.8 ms and took 31.6 s (0.65 s a millisecond); in the passes below the same commit took 73 and
54 s. Since then the a321 run (8.9 ms) took the place of the ring run (0.1 ms), the config run took in the
ring run's checks (0.3 ms), and the low-level case gained its lone sync symbol (0.6 ms).

What we changed
---------------

- One ring (2,048 samples) is cut from the middle of the data before a bootstrap in ``workload`` (twice),
  ``mid_start`` and ``restart`` (``GAP_CUT_CASES`` in ``model/stimulus.py``). The search has resumed by then,
  and the sums at the next candidate reach only into that bootstrap's own samples, so the model gives the
  same records with their timing 2,048 samples earlier, and the tuned gains still meet their targets. The
  workload still runs three bootstraps back to back, mid_start's holdoff of four symbols after a false
  candidate still covers the whole bootstrap's sync symbol, and the restart case's candidate still comes
  4,267 samples after the restart, beyond the 2,568 that the sums need.
- The reset sweep no longer ends with its own play of the restart case's second bootstrap, which the
  front-end reset run also played. It goes on into that run's sequence: a minimum-length rst_dfe_n with a
  sample lost at edge 2 restarts the case from sample 0, rst_ring_n comes early in it, rst_dfe_n again during
  the first bootstrap's lock with a sample during the reset, and the record follows. Every check of both runs
  stays, and ``test=reset_dfe`` still runs alone. design.json lists eleven runs.

Simulated time fell from 58.5 to 54.3 ms (7%). In two passes one after the other the processor time fell
from 92 and 95 s to 76 and 72 s, more than the simulated time, which we put down to the load. At
c4752b7's rate of 0.65 s a millisecond the runs would take 35 s. The default draw on 4a33091, which holds
both changes, gave 93.3% (28 of 30) and control 85% (17 of 20) in 1,176 s, with the same survivors as before
(4, 12, 97, 105 and 108), so every mutant killed before is still killed.

.. list-table:: Runs before (f9a6b40) and after (057aadf), two passes of ``--only design,bench -j 4``
   :header-rows: 1

   * - run
     - simulated before (us)
     - simulated after (us)
     - processor before (s)
     - processor after (s)
   * - workload
     - 7,383.3
     - 6,716.7
     - 10.7, 11.8
     - 11.8, 9.6
   * - holdoff
     - 7,614.6
     - 7,614.6
     - 11.1, 12.5
     - 11.1, 12.7
   * - echo_wrap
     - 2,374.3
     - 2,374.3
     - 4.5, 4.7
     - 3.7, 4.4
   * - two_paths
     - 2,374.2
     - 2,374.2
     - 3.9, 4.2
     - 3.4, 3.4
   * - steady_echo
     - 2,374.7
     - 2,374.7
     - 3.2, 4.5
     - 2.7, 3.4
   * - mid_start
     - 4,610.4
     - 4,277.1
     - 8.5, 8.6
     - 5.8, 4.7
   * - low_level
     - 2,940.0
     - 2,940.0
     - 4.2, 5.5
     - 3.3, 4.1
   * - config
     - 3,005.5
     - 3,005.5
     - 4.2, 2.6
     - 4.1, 3.0
   * - reset_dfe
     - 3,987.2
     - in reset_sweep
     - 5.8, 4.5
     - in reset_sweep
   * - result
     - 9,303.3
     - 9,303.3
     - 15.6, 19.1
     - 11.5, 10.1
   * - reset_sweep
     - 3,663.5
     - 4,469.4
     - 7.1, 3.8
     - 6.4, 6.4
   * - a321
     - 8,858.3
     - 8,858.3
     - 12.8, 13.4
     - 12.3, 10.6
   * - all
     - 58,489.3
     - 54,308.1
     - 91.6, 95.2
     - 76.3, 72.4

A run's processor time swings by a third from one pass to the next on this machine, so we ran the benches
of f9a6b40, 057aadf and c4752b7 one after the other, twice, and compare them only with each other.

The draws
---------

Each draw is ``signoff run signoff/bsd.toml --only mutants [--seed N] --out build/signoff/mutN`` on cores 8
to 12, seeds 4, 5 and 6 side by side with ``-j 2`` each, so their times are longer than a draw alone.

.. list-table::
   :header-rows: 1

   * - draw
     - commit
     - all (at least 85%)
     - control (at least 70%)
     - time
     - in m3
   * - default
     - 4a33091 (the cut cases and the merged runs)
     - 93.3% (28 of 30)
     - 85% (17 of 20)
     - 1,176 s
     - 93.3%, 85%
   * - default
     - 057aadf
     - 93.3% (28 of 30)
     - 85% (17 of 20)
     - 1,045 s
     - 93.3%, 85%
   * - seed 4
     - 057aadf
     - 80% (24 of 30), fail
     - 95% (19 of 20)
     - 2,697 s
     - 76.7% (fail), 95%
   * - seed 5
     - 057aadf
     - 96.7% (29 of 30)
     - 90% (18 of 20)
     - 2,302 s
     - 90%, 80% (95 and 106 caught since by 8a17929)
   * - seed 6
     - 057aadf
     - 90% (27 of 30)
     - 80% (16 of 20)
     - 2,444 s
     - 90%, 75%

Tests for survivors
-------------------

- Seed 4, 13 (bit 17 of output FIFO entry 6 set while the entry waits): the bench now compares word 5 of
  each record with ``CYCLES`` once the record is out, and ``LAST_TIMING`` with word 1, and the result run
  reads ``CYCLES`` when record 1 is made and takes the five words before record 2 as one and then four, so
  that record 1's last word waits 200 cycles in entry 6. Only record 1's word 4 waited there before, whose
  bit 17 is already 1. The result run fails with the mutant (``record 1 word 5 is 2fc743c0, CYCLES read
  2fc543c0``).
- Seed 5, 9 (bit 9 of the peak tracker's left neighbour of an odd sample in the lower half inverted): no
  case had a lobe split over an even and an odd sample of the lower half with the odd one ahead by less than
  512. two_paths' third signaling value is now 1472 instead of 1471, which puts symbol 3's main lobe on
  samples 546 (14,398) and 547 (14,415). The mutant loses that peak and the record's value 3 becomes 1672.
- Seed 5, 20 (no holdoff after a valid signaling symbol that misses its metric window): the holdoff case's
  lone sync symbol was followed by data, so its symbol 1 was invalid as well. Its symbol 1 now follows 400
  samples late (``LATE_SYMBOL``): its window still lies in C and A, so it is valid, and its lag-2048 crossing
  misses the window. The next candidate still lands exactly at the end of the holdoff, and the model test
  asserts the valid symbol and the missed window. With the mutant the search resumes at once and the
  candidate comes early, and the holdoff run fails on the record's theta and p0.
- Seed 6, 99 (the slice's count of fresh snapshots runs on past 2): after each of the sweep's eight core
  resets alone, COMMIT is read on each of 42 clk_ring edges from the release. It may read 0 at first, from
  the snapshot taken before the reset, and must read 0 from the 14th read on: a snapshot is at most seven
  cycles old, busy clears within five cycles of the edge that takes the renewed commit, and the flits take
  two. The design's last busy read is the 5th to 8th over seeds 11 to 51; the mutant's reaches the 17th.
- The result run also takes five words of record 3 before the core reset instead of two, so the cut record's
  offsets, values and p0 are compared too.

Each new check was seen to fail. Before the draws, each of the four above failed with its mutant on and passed
with it off on a bench built from that seed's mutated netlist, and the draws then caught them. A copy of the
bench that compared ``CYCLES`` and ``LAST_TIMING`` with a changed value failed in echo_wrap and result. The
model test's new assertion fails on the holdoff case without the late symbol.

Readings
--------

These change no port output within the interface's rates:

- default, 12 (``push`` stuck at 1 in the shift of entry ``i``): it changes only an entry above the fill
  level after a pop, and so ``res_data`` only while ``res_valid`` is low, where the interface defines nothing.
- default, 97 (the read pipe cleared whenever the engine is not running): ``issue`` needs ``issuing``, which
  is set only with ``running``, and ``running`` falls at least eight cycles after the last issue, when the
  pipe's seven stages are empty.
- default, 105 (``newest_seen`` without reset): the flop loads ``newest_valid`` at every edge, during the
  reset too, and is read only through ``issue``, which needs ``copying``.
- default, 108 (``cordic_turn`` taken in every idle cycle, not only with ``metric_valid``): ``angle_start``
  follows the candidate's ``metric_valid`` by two cycles, and ``turn_p`` moves only at stage 11 of the next
  bundle. Bundles come at least ten cycles apart, so that is at least three cycles after ``metric_valid``.
- seed 4, 0 (``angle_start`` taken while the angle unit is busy): ``angle_start`` is raised only from phase
  IDLE, the phase then waits in ANGLE for ``angle_valid``, which ends the busy period, and a restart clears
  both.
- seed 4, 3 and 14 (first synchronizer stages without reset): the mutated flops go on loading during the
  reset. The pointer bit's first stage takes the write side's 0 at the first clk_core edge of a reset that
  lasts at least 100 ns, and the read side's reset ends one clk_core edge earlier, while the write side is
  still in reset for two clk_dfe edges and the FIFO is empty.
- seed 4, 18 (the engine's clock gate held open): power only.
- seed 4, 28 (the holdoff's end no longer clears ``resume_active``): the flag is set again on every entry to
  HOLDOFF and cleared by a restart, and left set it only compares later metrics with a resume point already
  passed, which reads as reached until the sample index moves on by 2^31.
- seed 4, 30 (``pass_kind`` without reset) and seed 6, 6 (``word_count`` without reset): each is written in
  the cycle that starts its use (``pass_start``, and ``accept`` before ``writing``) and read only during it.
- seed 4, control 96 (the copy's hold released at its first read): from its first read the copy reads a word
  in nearly every cycle and the writer one sample in ten cycles at most, so the writer never comes within
  2,048 samples of the next word to read, which is all the hold guards.
- seed 5, 10 (a restart does not clear ``reference_start``): it differs only when a restart meets a MULTIPLY
  pass start in one cycle, and then only the reference generator restarts, whose state every later pass
  start loads again.
- seed 5, control 94 (``memory_valid`` never written): the mutant runs start from all ones, where it reads 1,
  the value every sync symbol writes, since a correlation over 1,499 subcarriers always has a sidelobe as its
  second peak. From a start of 0 it would turn the reuse rule off, which steady_echo shows, but a bench does
  not choose the mutant runs' start.
- seed 6, 2 (``element == 747`` also true at 683, as read in m3): ``pn_symbol`` is read only when a pass
  starts, and an odd pass writes it again at element 747.
- seed 6, 29 (a zero Booth digit of -W_im marked negative): the row is then the inverted zero, 2^17 - 1 with
  the sign trick, plus the row's +1, which is 2^17, the zero row's value.
- seed 6, 91 (``field_timing`` loaded in every cycle but that of ``record_valid``): word 1 is pushed two
  cycles after ``record_valid`` and ``record_timing`` changes only at the next sync decision.
- seed 6, 92 (``record_signal3`` written in every cycle of symbol 3 but the decision's): the main peak is
  chosen at least nine cycles before the decision and ``previous_position`` changes only at it, so the value
  before the decision is the decision's, and ``result_port`` takes it at the edge after ``record_valid``.
- seed 6, 95 (``done`` with a ``start`` in its last scan cycle): ``search_start`` comes only after the next
  symbol's copy, thousands of cycles after the scan.
- seed 6, 106 (``nonzero_sync`` inverted between its writes): it toggles in every cycle no stage writes it,
  stages 8, 12 and 16 are four cycles apart, so the value at stage 16 is as written, and it is read only at
  stage 17, before the next bundle's stage 8.

Not settled
-----------

- default, 4 (``right_negated`` stuck at 0): the offset search's reference ramp then starts without
  U(-10q), a constant phase on every bin, which the differential products cancel except in rounding. Only a
  case tuned to a winner by one in the right direction shows it, and mid_start's retuning for seed 3 lost
  the one that did.
- seed 5, control 96 (the scan starts before the accumulator pipe has drained): the search then ends eight
  cycles sooner, and so does the sync symbol's work, whose count in word 5 falls from 17,344 to 17,336
  (echo_wrap on the mutant's bench), well inside the 21,000 that the specification gives. Every other word
  of every run is unchanged, but we did not show that no sum can lose a late term.

Probe m5 (``runs/m5_unsettled_mutants.rst``) settles both. Mutant 4 changes the offset choice by several
percent, not only in rounding, and a second bootstrap in ``echo_wrap`` catches it. Control 96 is read from
the RTL: every sum is read 14 cycles after its last term has settled.

Seed 4 stays below 85% (80%, 24 of 30): 13 is caught now, and none of its other survivors changes a port
output. No case was tuned for the rounding-level mutants, and the reset sweep's new check rests on the status
age and busy bounds the specification gives, not on a bound of its own for a core reset. The bench still takes
more than 40 s on this machine (72 to 76 s), and README.md and doc/design_review.rst still name
``test=reset_dfe`` as a run of its own.

Draws on baaefe9's RTL
----------------------

baaefe9 makes no commit in the ring slice while its reset asserts. On 2d2b6dd, which holds it and this
bench, ``signoff run signoff/bsd.toml --only mutants -j 3`` gave 93.3% (28 of 30) and control 90% (18 of
20) in 1,365 s, survivors 4, 12, 97 and 108, and ``--seed 4 -j 3`` gave 80% (24 of 30, failing) and
control 95% (19 of 20) in 1,512 s, survivors 0, 3, 14, 18, 28, 30 and control 96, the two side by side
beside runs c80 and c81.
