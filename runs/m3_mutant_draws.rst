Probe m3: mutant draws on the A/321 RTL
=======================================

The RTL changed (the bootstrap as A/321 builds it, the B test at lag 504, the register crossings),
and every case moved with the model, so we drew sign-off's mutants again with the seeds of probe m1:
``signoff run signoff/bsd.toml --only mutants --seed N -j 4``, one draw after another, on e5f267c's
RTL and bench (the same RTL as 259f8e8), beside run c80.

.. list-table::
   :header-rows: 1

   * - draw
     - all (at least 85%)
     - control (at least 70%)
     - time
     - on c9de1bd (m1, after its tests)
   * - default (CI dry run of 1c4c308)
     - 96.7% (29 of 30)
     - 85%
     - 450 s
     - 96.7%
   * - seed 2
     - 93.3% (28 of 30)
     - 95%
     - 865 s
     - 93.3%
   * - seed 3
     - 80% (24 of 30), fail
     - 90%
     - 1,044 s
     - 90%
   * - seed 4
     - 73.3% (22 of 30), fail
     - 90%
     - 1,204 s
     - 76.7%, fail
   * - seed 5
     - 90% (27 of 30)
     - 80%
     - 1,117 s
     - 90%
   * - seed 6
     - 90% (27 of 30)
     - 75%
     - 1,019 s
     - 93.3%

Tests for seed 3's survivors (c7ea137, 155125c), with no RTL or bench change and no simulated time
added:

- 11 (the lag-504 operand's zero for the first 504 samples gets bit 1 set): the low-level case now
  opens with 128 samples held at 127 + 127j, as a front end may show while it settles. With the
  mutant, Q keeps an offset from those samples, the lag-504 metric reads -679 against THRESHOLD_B
  -1912 at the candidate, and the record never comes.
- 3 and 22 (a carry and a product bit of the offset search's adder): mid_start's copy one
  subcarrier up is tuned to win by exactly one (gain 1.0163884; it lost by one at 1.0163984), where
  the imaginary part of the bin product at bin -599 is -256, which the carry mutant turns into
  -4352; both mutants change the record's integer offset from 2 to 1. The gain was found with a
  copy of the search's arithmetic, checked bit for bit against the model, and each kill was
  confirmed on a bench built against the mutant netlist.

After them (5adfdd8's cases): seed 3 passes at 90% (27 of 30, control 90%, 1,080 s), and the
default draw at 93.3% (28 of 30, control 85%, 1,346 s). The default draw's mutant 4
(``rtl/zc_generator.sv:112``, ``u_zc.right_negated`` stuck at 0) was caught only by mid_start's old
tuning to a winner by one downward and now survives; a case tuned that way which also reaches it
was not tried.

Survivors read against the RTL and found to change no port output within the interface's rates:

- seed 3, 17 (the FIFO's synchronized read pointer bit 3 stuck at 0): it reports the FIFO full
  only with 1, 3, 5 or 7 samples unread, while at the rated spacing each sample is read before the
  next arrives (a monitor over all twelve runs found no write with a sample waiting, but was not
  seen to fire);
- seed 3, 18 and seed 4, 18 (the engine's clock gate held open): power only;
- seed 3, 27 and 98 (the ORDER step's registers loaded in every other cycle): their inputs do not
  change from the end of the inverse transform to the decision;
- seed 3, 105 (a single-peak signaling symbol): a correlation over 1,499 subcarriers always has
  sidelobes;
- seed 6, 2 (``element == 747`` true at 683 too in the PN state's hand-over): the state is written
  again at element 747 or 748 of the same pass, before it is read.

Tests for the register crossing's survivors (bench ``test=holdoff``, 8a17929), with no RTL or case
change:

- seed 4, 105 (``committed_threshold_sync`` follows the working register outside a commit) and
  seed 5, 106 (``committed_holdoff`` follows the working register): an unchanged set is committed
  during the failing sync symbol's work, and ``THRESHOLD_SYNC`` and ``HOLDOFF`` are then written to
  0x7FF and 15 without a commit. The core loads the commit in the holdoff. With 105 it takes no
  candidate at the end of the holdoff, and with 106 the lone sync symbol's failure holds off the
  record.
- seed 5, 95 (the core's ``holdoff`` follows the committed set outside a load): the ``ECHO_RATIO``
  commit during the lone sync symbol carries ``HOLDOFF`` 15, so the mutant applies 15 to that
  symbol's failure and the record is lost.

The holdoff run grew from 7,614.3 to 7,614.6 us simulated (5,142 to 5,184 ring flits), and the
twelve runs took 91.1 s against 90.5 s. Seed 4 drawn again on 2 cores (2,335 s) catches 105 in
``test=holdoff``: control 95% (19 of 20), all 76.7% (23 of 30, still failing), where 22 is now
caught by ``test=low_level`` after seed 3's cases. The holdoff run on seed 5's mutant bench fails
with 95 and with 106 at ``sync work of record 0`` and passes without a mutant. Built with only the
first of the two checks it fails with 106 and passes with 95, and with only the second it fails
with 95 and passes with 106, so each check kills its own mutant.

Not done: tests or readings for seed 4's survivors 0 (the angle unit's add enable), 3 and 14
(synchronizer first stages without reset, read before as no port difference), 13 (a result FIFO
entry bit), 28 (the resume condition's constant), 30 (``pass_kind`` without reset) and control 96
(the copy hold); seed 5's 9, 10, 20, 94 and 96; seed 6's 6, 29, 91, 92, 95, 99 and 106.
