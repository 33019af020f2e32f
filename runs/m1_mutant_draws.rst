Probe m1: other draws of mutants
================================

The mutants check draws 30 mutants over all modules and 20 more in control logic, and the bench must
catch 85% of the first draw. The default draw has passed since the result port change (29 of 30,
control 18 of 20; survivors 12, 98 and 106). We drew three more with ``signoff run
signoff/bsd.toml --only mutants --seed N`` on the RTL and bench of bb94e88, to see whether that
figure holds for the bench or only for the draw it was tuned on.

::

   seed 2: FAIL  all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   seed 3: FAIL  all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   seed 4: FAIL  all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)

It does not hold. We added directed stimulus and checks written from the specification, each aimed
at a survivor's effect at the ports (commits 7564057 to 933f834, then 987d3e5):

- holdoff run: CONTROL is cleared in the working set while a commit is held, so the core must load
  the committed enable (seed 2, mutant 3);
- config run: detection is committed off over the case's sync symbol, which must leave the control
  searching (seed 3, mutant 1);
- workload case: the first bootstrap's main peaks lie on the wrap positions (2047, 1024 and 0), an
  echo appears in its last symbol only, and the last bootstrap also arrives as a copy one
  subcarrier down that the true offset beats by one (seed 2 mutant 99, seed 3 mutant 9, seed 4
  mutants 5 and 6); the cycle figures stay 17,344 and 12,229;
- two-paths case: signaling values that put both paths' split lobes in the upper half of the
  correlation (seed 2, mutant 4);
- low-level case (987d3e5): THRESHOLD_B committed one above the bootstrap's largest lag-520 metric
  before its candidate, and a lone sync symbol after it whose echo 520 samples late puts that metric
  one step above THRESHOLD_B, so the record must come and the lone symbol must be refused; every case
  run also checks that the control is searching when its stream ends (seed 2 mutant 29, seed 3
  mutant 10).

Results after the change, each a ``signoff run --only mutants`` (the default draw also with lock,
design, bench and coverage):

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, after
     - control, after
     - verdict after
   * - default
     - 96.7%
     - 96.7% (29 of 30)
     - 90%
     - pass (bench, coverage pass: lines 99.6%, branches 99.0%)
   * - seed 2
     - 83.3%
     - 93.3% (28 of 30)
     - 90%
     - pass
   * - seed 3
     - 80%
     - 90% (27 of 30)
     - 85%
     - pass
   * - seed 4
     - 66.7%
     - 76.7% (23 of 30)
     - 95%
     - fail

Two further draws on the changed bench (b965def), not looked at before: seed 5 passes with 27 of
30 (90%, control 85%) and seed 6 with 28 of 30 (93.3%, control 80%).

The bench's runs took 29.9 s together on an idle run before the low-level change (30.5 s before any
change) and 38.2 s under load; after it, 45.2 s and 45.4 s on a loaded machine (the old and new
benches one after the other: 42.1 s and 40.5 s), against the 40 s that design.json allows. Sign-off
notes that a bench over 40 s slows the mutants check. No idle figure was taken after the change.

Survivors left, each read against the RTL and found to change no specified output in normal
operation or to need stimulus beyond the time budget:

- clock gate of the engine held on (seed 2 mutant 17, seeds 3 and 4 mutant 18): power only;
- copy distance bit stuck (seed 2, 7): the sync copy is never 4 to 7 samples behind the newest;
- ``copy_start`` during a restart (seed 2, 101), the setup count's case (109), the ORDER phase's
  registers a cycle early or late (seed 3, 26 and 98), a single-peak symbol (106), the CYCLES
  snapshot (94), the sample FIFO's read pointer bit 3 (17), reset left off two synchronizer stages
  that reload while the clocks run (seed 4, 3 and 14), the resume flag after 2^31 samples (28),
  ``pass_kind`` (30) and the copy hold (96): no port difference within the interface's rates;
- the RECORDS drop count after 1,024 drops (seed 4, 23);
- a carry in the offset search's adder (seed 4, 27): it shows only when the bin-to-bin product
  reaches about 1,000, which the five cases tuned to a one-step margin never do (394 to 745), and a
  copy's gain in mid_start at a larger level gave no margin of one; a case for it needs a new
  tuning knob.

Not done: a test for these; seed 4 fails the check. The draw itself was not changed.
