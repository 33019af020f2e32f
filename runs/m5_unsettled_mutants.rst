Probe m5: the ramp's first phase and the search's late terms
============================================================

Probe m4 left two survivors of the mutant draws unsettled: the default draw's mutant 4, which starts the
offset search's reference ramp at the wrong phase, and seed 5's control mutant 96, which starts the
search's scan before its accumulator pipe has drained. We built a case that kills the first and read the
second from the RTL, with a scratch simulation to back the reading. The RTL is baaefe9's, as in main. All
runs were on cores 12 to 14 while other jobs kept the machine's load average between 12 and 14.

Mutant 4: the ramp's first phase
--------------------------------

``rtl/zc_generator.sv`` builds the ramp's first value, U(-10q), at setup count 27 as HALF plus the negated
10q step. With ``right_negated`` stuck at 0 the ramp starts at U(0), so bin ``f`` gets the phase of element
``f + 754`` instead of ``f + 749``. Every ``e[f]`` is then turned by one angle, 2 pi 10q / 2998 (164.5
degrees at root 137), apart from the rounding of each phasor angle.

m4 took that for a rounding effect. It is not one. The magnitude estimate max + min/2 lies between 1 and
1.118 times the true magnitude, depending on the angle, and the sums of two candidates do not lie at one
angle, so one turn scales their estimates by different factors. A copy of the signal one subcarrier up
gives a sum turned against the direct path's by the ramp's step between neighbouring bins, 2 pi 2q / 2998
(32.9 degrees at root 137), and a delay of D samples on the copy turns it back by 2 pi D / 2048.

The five cases tuned to a margin of one step (``OFFSET_TARGETS`` in ``model/stimulus.py``) have such a
copy, and in every one of them the turn favours the winner. Model figures, winner first:

.. list-table::
   :header-rows: 1

   * - case
     - two largest magnitudes
     - with the ramp from bin f + 5's phase
   * - restart
     - 255,367 and 255,366
     - 250,899 and 248,707
   * - config
     - 182,729 and 182,729 (lower shift on a tie)
     - 203,272 and 186,842
   * - low_level
     - 147,379 and 147,378
     - 153,154 and 151,027
   * - mid_start
     - 236,935 and 236,934
     - 245,540 and 221,728
   * - workload, third bootstrap
     - 259,127 and 259,126
     - 258,867 and 239,877

The case
~~~~~~~~

``echo_wrap`` now goes on with a second bootstrap (values 300, 1200 and 1900, offset 1.3 subcarriers, 20 dB)
that also arrives one subcarrier up, 60 samples late, at a gain of 1.02. The two candidates' sums lie at
14.6 and -8.8 degrees. The copy's candidate (shift 2) wins with 181,518 against 171,719 (5.7%). With the
ramp from bin f + 5's phase the direct path's (shift 1) wins with 180,197 against 167,213 (7.8%). The
record takes the copy's path, so its timing is 14,220 (60 samples after the direct path's A), its integer
offset 2 and p0 294. The delay and gain were picked from a scan of the model over delays of 0 to 100
samples and gains of 0.8 to 1.2. At margins of 5 to 8% the case does not rest on one-step tuning, and a
model test (``test_ramp_phase_decides``) holds both margins and the record's offset and timing. That test
fails at a gain of 1.08, where the turned ramp keeps the copy, and at 0.98, where the copy loses.

A record is the only output that carries the integer offset, so the case costs one whole bootstrap wherever
it goes. We put it in ``test=echo_wrap``, a case run with the reset registers, and dropped the last 1,000
samples of data after the first bootstrap, so the second begins 200 samples after it. The first bootstrap's
samples and record are unchanged. The search resumes after the second record at sample 26,718 of 27,128.

.. list-table:: Simulated time of the bench's runs (``--only design,bench -j 3``)
   :header-rows: 1

   * - run
     - before (26e1eac)
     - after
   * - echo_wrap
     - 2,374.3 us
     - 4,439.4 us
   * - all eleven
     - 54,308.1 us
     - 56,373.2 us (+3.8%)

The runs took 87 s of processor time before, and 57 s and 81 s in two passes after, all within an hour, so
the load decides that figure more than the bench does. At either rate the bench stays over the 40 s that
design.json allows.

On a bench built from the mutated netlist of the default draw on 2d2b6dd (the same RTL), ``test=echo_wrap``
fails with mutant 4 and passes without it::

   record at 4336461.2 ns: b5010004 00003750 0001503a 04b0012c 00ea076c 2fc543c0
   BENCH FAIL at 4336461.2 ns: record 1 word 1 is 00003750, expected 0000378c
   BENCH FAIL at 4336461.2 ns: record 1 word 2 is 0001503a, expected 0002503a
   BENCH FAIL at 4336461.2 ns: record 1 word 4 is 00ea076c, expected 0126076c

The mutant takes the direct path (timing 14,160, offset 1, p0 234), as the model with the turned ramp
predicts.

The backend unit benches (``tb/unit/run_backend.sh``) pass (55 runs), with the new bootstrap's sync symbol
among the datapath sets (``echo_wrap_candidate1``, with and without gaps between the bins).

Seed 5, control 96: the scan before the pipe has drained
--------------------------------------------------------

``rtl/offset_search.sv`` starts its scan when ``final_bin`` is set and ``stage_valid`` is 0. With the
compare stuck at 1 the scan starts in the cycle after bin 754 is taken, eight cycles sooner. We read it
from the RTL as losing no term:

- The read-out takes bins -754 to 754 in order, one every second cycle. A bin taken in cycle u reaches
  the accumulators in cycles u + 7 and u + 8, and six cycles without a term clear the pending carries.
- Sum k (shift v = k - 5) takes a term from bin f only while m = f + 749 - v is in 1 to 1,498, since the
  generator's valid flag for element f + 754 is delayed one bin for each step of v. So its last term comes
  from bin 744 + k, taken at least 2(10 - k) cycles before bin 754, in cycle t. The sum is settled by
  cycle t - 6 + 2k.
- With the mutant, scan count 0 falls in cycle t + 2 instead of t + 10, and sum k is read at scan counts
  2k + 6 and 2k + 7, in cycles t + 8 + 2k and t + 9 + 2k. Every sum is read 14 cycles after it settles
  (22 without the mutant). Sum 10 takes bin 754's own term at t + 8 and is read at t + 28.

The search's ``done``, and with it the sync symbol's work, comes eight cycles sooner. Record word 5 and
``CYCLES`` then read ``sync_cycles`` 17,336 instead of 17,344, and the record and the state changes after
the search come 100 ns sooner. The specification bounds ``sync_cycles`` at 21,000 and does not give the
count, so we added no check that pins 17,344. That check would hold the design to its present latency.

A scratch simulation, not kept in the repository, ran ``offset_search`` beside a copy with the compare
tied to 1, on the same inputs: 600 searches of bins -755 to 754, 480 of them at two cycles apart and 120 at
four. Bin values were uniform over 16 bits, at full scale, or within -32 to 31, with random ramp phasors
and PN products and the valid flag as the generator makes it. Every sum the scan read, and every offset,
was the same in both, and ``done`` came 41 and 33 cycles after the last bin. With a random valid flag
instead, which lets sums 0 and 1 take terms up to bin 754, 2,033 reads differed, so the comparison does see
a lost term. No proof over all inputs was made. The mutant does change an output, the cycle count, so
sign-off's equivalence proof cannot set it aside either.

On this bench, built from the mutated netlist of the seed 5 draw below (where the mutant is control 95),
every run passes with the mutant, and in all 18 records the runs make only word 5 differs, ``2fc543c0``
against ``2fc543b8``. Those records include the workload's third bootstrap, at shift +5, whose sum takes
bin 754's own term.

The draws
---------

Each draw is ``signoff run signoff/bsd.toml --only mutants [--seed 5] -j 3 --out build/signoff/NAME`` on
01e98b0, one after the other.

.. list-table::
   :header-rows: 1

   * - draw
     - all (at least 85%)
     - control (at least 70%)
     - time
     - survivors
     - on 2d2b6dd (m4)
   * - default
     - 96.7% (29 of 30)
     - 90% (18 of 20)
     - 1,222 s
     - 12, control 97 and 108
     - 93.3%, 90%, with 4 surviving
   * - seed 5
     - 96.7% (29 of 30)
     - 90% (18 of 20)
     - 1,276 s
     - 10, control 93 and 95
     - 96.7%, 90% on 057aadf

In the default draw every mutant has the verdict it had on 2d2b6dd but 4, now caught by
``test=echo_wrap``. The seed 5 draw numbers its control mutants from baaefe9's RTL: m4's control 94
(``memory_valid``) and 96 (``final_bin``) are 93 and 95 here, and one redrawn control mutant is caught.
Every other mutant drawn in both has the verdict it had on 057aadf. ``signoff run signoff/bsd.toml --only
lock,design,bench -j 3`` passes on 01e98b0 and again after the draws (16 of 16 items).

Seeds 2, 3, 4 and 6 were then drawn on the same bench (``--only mutants --seed N -j 3``, cores 12 to
14, beside run c81):

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - time
     - survivors
   * - seed 2
     - 90%
     - 95%
     - 1,153 s
     - 6, 8, 17, control 104
   * - seed 3
     - 90%
     - 90%
     - 1,072 s
     - 17, 18, 27, control 99 and 106
   * - seed 4
     - 80%, failing
     - 95%
     - 1,464 s
     - 0, 3, 14, 18, 28, 30, control 96 (as on 2d2b6dd)
   * - seed 6
     - 90%
     - 80%
     - 1,210 s
     - 2, 6, 29, control 91, 92, 95 and 106

Seed 4 keeps m4's survivors and readings. Seed 2's 8 (``commit_now`` inverted as the condition that
writes ``committed_root``) lets the committed ROOT follow the working ROOT between commits, which the
bench did not check; the next section gives the check that catches it now. Seed 2's 6 and 17, seed 3's
17, 18, 27 and controls 99 and 106, and seed 2's control 104 have not been read yet. The bench still
takes more than 40 s.

Seed 2, mutant 8: writes after a commit
---------------------------------------

A draw with ``--seed 2`` on a1c897c leaves mutant 8 of the ``all`` draw: ``rtl/ring_slice.sv:205``,
``commit_now`` inverted as the enable of ``committed_root``. The committed ROOT then follows the working
ROOT in every clk_ring cycle except the commit's. While the control searches, the core loads a commit
within one clk_ring cycle, before any later write can reach the working set. So the mutant shows only where
the load waits after a commit, during a bootstrap or until the reload after a core reset, and where a working
register is written in that time. The bench wrote only THRESHOLD_SYNC and HOLDOFF after such a commit,
in ``test=holdoff`` while the failing sync symbol is worked on, and CONTROL during a bootstrap.

The check
~~~~~~~~~

Two places already start a case behind a core reset alone: the config run, and the late_candidate part
of ``test=holdoff``. In both the bench now commits the working set, writes every working register to the
value below, checks that ``COMMIT`` reads 0, resets the core, and puts the working set back once the
state reads search with the set loaded. The interface says the core loads the committed set again after
its reset, so the case's record must come as the model gives it.

.. list-table::
   :header-rows: 1

   * - register
     - written after the commit
     - config case
     - late_candidate case
   * - ``CONTROL``
     - 0
     - record lost
     - record lost
   * - ``THRESHOLD_SYNC``
     - 0x7FF
     - record lost
     - record lost
   * - ``THRESHOLD_B``
     - 0x800
     - record lost
     - record lost
   * - ``ROOT``
     - 1000
     - record lost
     - record lost
   * - ``PN_SEED``
     - 0x4321
     - record lost
     - record lost
   * - ``HOLDOFF``
     - 0xF
     - unchanged
     - record lost
   * - ``PEAK_RATIO``
     - 0x10
     - unchanged
     - record lost
   * - ``ECHO_RATIO``
     - 0
     - record lost
     - other signaling values

The last two columns are the model's record with that value alone in the case's set. The config case has
no failure for HOLDOFF to act on, and its peaks stand far above any PEAK_RATIO, so only the late_candidate
case holds those two. ``test_uncommitted_values_change_the_records`` in ``model/test_model.py`` holds the
table. It was seen to fail with ECHO_RATIO written as 0x19 (config's record unchanged) and with PEAK_RATIO
expected unchanged in the late_candidate case.

A commit made during a bootstrap is loaded when it ends, and only another bootstrap would show what was
loaded, about 2 ms of simulation. The reload after a core reset reads the same committed registers, and the
cases were already played behind one, so nothing is added but ring accesses.

In the config run, the ring reset that came after the core reset, with one commit, now comes before the
sync symbol with detection disabled. A commit after the reload is loaded at once and would hide what the
reload took. The ring reset is there so that the ring reset during signaling finds the request and
acknowledge as a ring reset leaves them. A scratch copy of the bench that reads the slice's handshake read
request 1, synchronized acknowledge 0 and acknowledge 0 at that reset, with the old order and the new.

Each committed register against the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of the RTL, outside the repository, gave each of the eight committed registers its own
enable, inverted by a plusarg one at a time, as mutant 8 does to ROOT. Runs ``test=config +seed=8`` and
``test=holdoff +seed=2`` on Verilator benches built from it (F: the run fails, P: it passes):

.. list-table::
   :header-rows: 1

   * - bench
     - run
     - CONTROL
     - THRESHOLD_SYNC
     - THRESHOLD_B
     - ROOT
     - PN_SEED
     - HOLDOFF
     - PEAK_RATIO
     - ECHO_RATIO
   * - a1c897c
     - config
     - P
     - P
     - P
     - P
     - P
     - P
     - P
     - P
   * - a1c897c
     - holdoff
     - F
     - F
     - P
     - P
     - P
     - F
     - P
     - P
   * - 6e3d03e
     - config
     - F
     - F
     - F
     - F
     - F
     - P
     - P
     - F
   * - 6e3d03e
     - holdoff
     - F
     - F
     - F
     - F
     - F
     - F
     - F
     - F

With no enable inverted, both runs pass on the new bench. With ROOT's inverted, the config run fails at
the first state check after the sync decision::

   BENCH FAIL at 1611711.6 ns: signaling: STATUS reads 00000104, expected state 3 with the configuration loaded

The runs
~~~~~~~~

``signoff run signoff/bsd.toml --only lock,design,bench -j 3`` passes on 6e3d03e (16 of 16 items, 83 s of
processor time for the runs).

.. list-table:: Simulated time
   :header-rows: 1

   * - run
     - a1c897c
     - 6e3d03e
   * - config
     - 3,005.5 us
     - 3,009.2 us
   * - holdoff
     - 7,614.6 us
     - 7,616.2 us
   * - all eleven
     - 56,373.2 us
     - 56,378.5 us

``signoff run signoff/bsd.toml --only mutants --seed 2 -j 3`` on both commits:

.. list-table::
   :header-rows: 1

   * - commit
     - all (at least 85%)
     - control (at least 70%)
     - time
     - survivors
   * - a1c897c
     - 90% (27 of 30, one proved equivalent)
     - 95% (19 of 20, one proved equivalent)
     - 1,224 s
     - 6, 8, 17, control 104
   * - 6e3d03e
     - 93.3% (28 of 30, one proved equivalent)
     - 95% (19 of 20, one proved equivalent)
     - 922 s
     - 6, 17, control 104

The two draws hold the same mutants, and only mutant 8's verdict differs: it is now caught by
``test=config,seed=8``. The draw on a1c897c ran from a worktree of that commit. All runs were on cores 9 to
11, with the machine's load average between 5 and 12.

Not done: the survivors 6 (``newest_ahead[2]`` in the derotator stuck at 0), 17 (the transform engine's
clock gate test enable inverted) and control 104 (``reset_out_n`` of the FIFO read reset stuck at 1 in the
control's restart) were not looked at. No other seed was drawn again, and a write after a commit held
during a bootstrap is still checked only for THRESHOLD_SYNC, HOLDOFF and CONTROL.

Readings of the other survivors of seeds 2 and 3
------------------------------------------------

The remaining survivors of the seed 2 and 3 draws were read from the RTL against the specification, with
scratch simulations on the RTL and on the draws' mutated netlists that are not kept:

- seed 2, 6 (``u_derot.newest_ahead[2]`` stuck at 0) holds a sync copy read back one cycle when the copy
  reads four samples behind the newest at full speed, which happens only when the stream stops within four
  samples after the sync window. With such a pause, record word 5 reads 17,345 instead of 17,344 and the
  rest of the record is unchanged. No run pauses there, and the count alone moves by one with the clock
  phases (17,343 in 6 of 36 workload records), so a check of it alone would be flaky. A check that measures
  the decision from the candidate sample's arrival at the port catches it on a scratch bench, but it holds
  the design to a sync latency that does not vary with the stream, which is more than the specification's
  table states; it is not in the bench, and the mutant stands as a survivor.
- seed 2, 17 and seed 3, 18 leave the engine clock running between passes: power only, since it clocks
  only the butterflies and twiddle tables, whose outputs are read only during a pass.
- seed 2, control 104: the extra ``copy_start`` falls only inside a restart, which the derotator gives
  priority; a scratch run that timed a front-end reset onto those edges gave the same results with and
  without the mutant.
- seed 3, 17 (the write side's copy of read pointer bit 3 stuck at 0) needs samples waiting in the FIFO when
  a new one arrives. A probe over the eleven runs saw that 0 times, and within the interface's sample
  spacing it rests on a latency margin of two to three cycles at the sync candidate, argued from the RTL,
  not proved.
- seed 3, 27 and control 99: ``first_is_later`` and ``earlier_magnitude`` are read only in ``CHOOSE`` and
  ``ACT``, and the peak tracker's outputs do not change between ``ORDER`` and those phases.
- seed 3, control 106 (``memory_valid`` written at every valid symbol) changes an output only after a valid
  signaling symbol with exactly one admitted peak. No such symbol was built (transform rounding leaves many
  peaks), and none was shown impossible, so it is not settled.
