Bootstrap detector specification
================================

The bootstrap detector (``bsd``) finds the ATSC 3.0 bootstrap in the complex
baseband stream of the tuner's front end and reports, for each bootstrap, its
timing, its fractional and integer carrier offsets and the signaling values of
its three signaling symbols. It sits between the front end (north) and the OFDM
demodulator (south) and is configured over the chip's register ring.

The bootstrap structure, the Zadoff-Chu sequence, the PN scrambling and the
signaling by cyclic shift follow ATSC A/321, *System Discovery and Signaling*,
section 5. Where that standard leaves a detail to the receiver, this document
decides it, and the reference model in ``model/`` implements exactly what is
written here.

Signal
------

We rely on these facts of the bootstrap (A/321, section 5.2):

- The sample rate is 6.144 Msps and each bootstrap symbol holds 3,072 samples:
  a 2,048-sample part A, a 520-sample part C and a 504-sample part B.
- The first symbol (sync) is C-A-B. C repeats the last 520 samples of A, and B
  repeats the last 504 samples of A shifted up by one subcarrier.
- The signaling symbols that follow are B-C-A. C repeats the last 520 samples
  of A, and B repeats the first 504 samples of C shifted down by one
  subcarrier, so B and C correlate at a lag of 504 samples.
- A is the 2,048-point inverse transform of a frequency-domain sequence on the
  subcarriers -749 to +749, with the DC subcarrier zero. Element ``m`` (0 to
  1,498) sits on subcarrier ``m - 749``. Its value is
  ``z(m) * c(m)`` where ``z(m) = exp(-j*pi*q*m*(m+1)/1499)`` is the Zadoff-Chu
  sequence of root ``q`` and length 1,499, and ``c(m) = 1 - 2*p(m)`` is the PN
  scrambling.
- The PN bits come from a 16-bit linear feedback shift register with the
  generator polynomial ``x^16 + x^15 + x^14 + x + 1`` and an initial value set
  by the minor version (the ``PN_SEED`` register). The register is loaded once
  for each bootstrap and runs on from symbol to symbol, 749 bits a symbol, so
  symbol ``i`` (0 for sync) takes bits ``749*i`` to ``749*i + 748``. Bit
  ``749*i + k`` scrambles both element ``k`` and element ``1498 - k``, so the
  upper half takes the bits in reverse order. Element 749 is zero and takes
  none.
- Each signaling symbol's A is the inverse transform of its own scrambled
  sequence, cyclically shifted in time. Its absolute shift is that of the
  previous symbol less the relative cyclic shift ``M_i`` that carries the
  signaling. The last symbol is inverted, which the magnitudes do not show.

The detector handles a bootstrap of one sync and three signaling symbols. The
receiver may be off by a fraction of a subcarrier (the fractional offset) and
by up to five whole subcarriers (the integer offset), up to 5.45
subcarriers in all. Nearer 5.5 subcarriers an error of the fraction can put
the integer part at 6, outside the search, and the bootstrap is lost.

Normal operation
----------------

Samples arrive at ``dfe_valid`` on the ``clk_dfe`` edge, one in eight cycles,
and cross to ``clk_core`` through an eight-entry asynchronous FIFO. The ring
writer takes one sample from the FIFO, gives it the next sample index ``n``
(counted from 0 after ``rst_core_n`` or a front-end restart, 32 bits, wrapping)
and writes it to ring word ``n mod 2048``.

For each sample the correlator updates running sums over the lag of one part A
(2,048) and over the lag between B and C of a signaling symbol (504). When the
normalized lag-2048 metric crosses its threshold and no lag-504 peak came just
before, the detector has a sync candidate. It takes the fractional offset from
the angle of the lag-2048 sum, copies the 2,048-sample window that ends four
samples after the crossing out of the ring, derotates it, transforms it,
searches the integer offset, multiplies by the conjugate reference and
transforms back. The peak of that correlation gives the timing. The three
signaling symbols are then taken in windows scheduled from the sync window, and
after the third one a six-word record leaves on the result port.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``sample_fifo``
     - Asynchronous FIFO, 8 x 24 bits, Gray-coded pointers, ``clk_dfe`` to
       ``clk_core``. A sample that arrives while the FIFO is full is dropped.
   * - ``ring_buffer``
     - Ring writer with sample index and fill tracking, the port-0 sequence
       of each sample (read the old word, write, read the three lagged words),
       the copy's port-1 reads, the writer-copy interlock, four ring banks.
   * - ``correlator``
     - Shared complex multiplier (12 x 12, two stages), the six running sums,
       store scale, the two metrics and their threshold tests, the CORDIC for
       the angle of the lag-2048 sum.
   * - ``derotator``
     - Copy engine out of the ring, phase accumulator, phasor from a twiddle
       table, one complex multiplier, writes into the working memory.
   * - ``fft_memory``
     - Four working banks, bank mapping, capture and write registers, the
       access multiplexer between the copy and the transform passes.
   * - ``butterfly`` (two)
     - Radix-2 butterfly ``a + W*b``, ``a - W*b`` with a 16 x 16 complex
       multiplier (radix-4 Booth, two stages), add, scale and saturate.
   * - ``twiddle_rom`` (two)
     - Octant table of 257 entries in logic, index fold and sign unfold.
   * - ``fft_control``
     - Pass sequencing (forward, bin read-out for the offset search,
       conjugate multiply, inverse), address generation, drain between
       stages, block exponent.
   * - ``zc_generator``
     - PN register and Zadoff-Chu phase, one element per bin for the offset
       search and two a cycle for the conjugate multiply.
   * - ``offset_search``
     - One complex multiplier (three products) for the adjacent-bin product
       and the phase ramp, eleven accumulators and their maximum. The ramp
       phasor comes from the first engine twiddle table, which the read-out
       pass leaves free.
   * - ``peak_tracker``
     - Four magnitudes a cycle, the neighbour rule, the two largest peaks with
       positions, and the mean.
   * - ``detect_control``
     - Search, lock and decode states, windows, holdoff, metric windows, main
       path choice, the configuration and status crossings on the core side,
       and the cycle counters.
   * - ``result_port``
     - Record assembly, eight-word output FIFO, valid/ready.
   * - ``ring_slice``
     - Flit registers, configuration and status registers, commit and
       snapshot handshakes on the ``clk_ring`` side.
   * - wrappers
     - ``sram_512x32`` (macro with its input and capture registers),
       ``clock_gate``, ``sync_cell``, ``reset_sync``.

Sample ring
-----------

Ring word ``n mod 2048`` lies in bank ``n mod 4`` at row ``(n mod 2048) / 4``.
A word holds I in bits 11:0, Q in bits 23:12, and the stored value of the
sample that it replaced: ``s_i`` in bits 27:24 and ``s_q`` in bits 31:28.

When sample ``n`` is written, the old word holds sample ``n - 2048``. The
writer stores ``s = sat4(x[n-2048] >>> k)`` for each component, where ``>>>``
is an arithmetic shift (rounding down), ``sat4`` saturates to -8..7, and the
store scale ``k = clamp(floor((msb(Ex) - 12) / 2), 0, 9)`` comes from the
lag-2048 window power ``Ex`` as it stands before sample ``n`` is added.
``msb(v)`` is the position of the highest set bit, and ``msb(0) = 0``. The
scale follows the input level, so a weak and a strong bootstrap give the same
normalized metric.

Every sample with an index below 0 counts as zero, and so does every stored
value ``s[n]`` with ``n < 2048``. The ring's old content therefore never enters
a sum, whatever it holds after power-up, scan or a reset.

Port 0 of the ring bank of sample ``n`` serves, for each sample: the read of
the old word, the reads of words ``n - 520``, ``n - 504`` and ``n - 1008``, and
the write of the new word. All four lie in bank ``n mod 4``. Port 1 of every
ring bank serves the copy.

Correlator
----------

After sample ``n`` the sums are (products are complex, ``conj`` is the complex
conjugate):

.. list-table::
   :header-rows: 1

   * - sum
     - terms
     - window
   * - ``P``
     - ``x[m] * conj(s[m])``
     - ``m = n-519 .. n``
   * - ``Ex``
     - ``|x[m]|^2``
     - ``m = n-519 .. n``
   * - ``Es``
     - ``|s[m]|^2``
     - ``m = n-519 .. n``
   * - ``Q``
     - ``x[m] * conj(x[m-504])``
     - ``m = n-503 .. n``
   * - ``Ea``
     - ``|x[m]|^2``
     - ``m = n-503 .. n``
   * - ``Eb``
     - ``|x[m-504]|^2``
     - ``m = n-503 .. n``

Each sum adds the entering term and subtracts the leaving one, recomputed from
the same ring words, so the sums are exact and never drift.

The metrics are compared in the log domain. For ``v >= 1`` let
``L(v) = 256*msb(v) + f``, where ``f`` is the eight bits below the highest set
bit (zero-filled when ``v`` is shorter). The magnitude estimate is
``mag(c) = max(|re|, |im|) + (min(|re|, |im|) >> 1)``. Then

- ``mu2048 = 2*L(mag(P)) - L(Ex) - L(Es)``, valid when ``n >= 2567``;
- ``mu504 = 2*L(mag(Q)) - L(Ea) - L(Eb)``, valid when ``n >= 1007``.

A metric is not valid when any of its three values is zero. A metric crosses
when it is valid and at least its threshold register (signed, in 1/256 of a
bit, so -512 means a squared correlation of 0.25).

The angle of ``P`` at the sync candidate is taken by a vectoring CORDIC
(:ref:`arithmetic`) as a signed 16-bit value ``theta`` in units of
``2*pi/65536``. The fractional offset is ``theta / 65536`` of a subcarrier.

Detection
---------

Sample ``n_c`` is a sync candidate when detection is enabled, the control is
searching and not in holdoff, ``mu2048`` crosses at ``n_c``, and ``mu504``
crossed at no sample in ``n_c - 2575 .. n_c``. The lag-504 test rejects
signaling symbols. In B-C-A the B part correlates with C at lag 504, and that
peak ends at sample 1,007 of the symbol, 2,064 samples before the lag-2048 peak
at its last sample. The window adds 511 samples to that distance for the width
of the two peaks. The sync symbol's B correlates with the end of its A at lag
504 too, but that peak ends at its last sample, after the lag-2048 peak, and
nothing before the sync crossing repeats at lag 504. In our model runs of
clean bootstraps the sync crossing spans about samples 2,180 to 2,840 of the
sync symbol and its own lag-504 crossing starts near sample 2,780, so a search
that resumes in the last 60 samples of the sync crossing takes no candidate
there.

At the candidate the sync window is fixed as samples ``w0 = n_c - 2043`` to
``n_c + 4``. The writer may write sample ``n`` only while ``n < r + 2048``,
where ``r`` is the next sample that the copy has still to read (``w0`` until
the copy starts). The candidate is known within 40 core cycles of writing
``n_c``, and sample ``n_c + 5`` cannot arrive before 65 cycles, so the window
is always whole. The copy starts when the angle is ready, and samples wait in
the FIFO meanwhile.

Signaling window ``i`` (1 to 3) starts at ``w_i = w0 + 3576 + 3072*(i-1)``,
since A lies 520 samples into the sync symbol and 1,024 samples into a
signaling symbol. Its copy follows the writer one sample behind. Symbol ``i``
passes its metric check when ``mu2048`` crosses at some sample in
``e_i - 256 .. e_i + 256``, with ``e_i = w_i + 2047``.

For each symbol the detector runs the passes below. The fractional offset of
the sync symbol derotates every symbol, and the integer offset found on the
sync symbol serves all four.

.. list-table::
   :header-rows: 1

   * - pass
     - cycles
   * - copy and derotate, one sample a cycle (sync) or streamed (signaling)
     - 2,048 after the candidate, or at most 100 after ``e_i``
   * - forward transform, 11 stages of 512 cycles plus drain
     - 5,750
   * - offset search, one bin every second cycle (sync only)
     - 3,030
   * - conjugate multiply, two bins a cycle
     - at most 1,030
   * - inverse transform with peak tracking in its last stage
     - 5,750
   * - decision
     - 50

``sync_cycles`` is counted from the cycle in which sample ``n_c + 4`` is
written to the end of the sync decision. ``signal_cycles`` is counted, for each
signaling symbol, from the cycle in which sample ``e_i`` is written to the end
of that symbol's decision, and the record gives the largest of the three. The
limits are 21,000 and 13,000 cycles.

Peak and decision
~~~~~~~~~~~~~~~~~

The inverse transform gives ``c[t]``, ``t = 0 .. 2047``, in natural order. The
peak tracker forms ``mag(c[t])`` and admits ``t`` as a peak when
``mag(c[t]) > mag(c[t-1])`` and ``mag(c[t]) >= mag(c[t+1])``, both cyclic. So
a lobe split evenly over two samples gives one peak, at the earlier sample. It
keeps the two largest peaks, ordered by magnitude and then by the lower
position, and the mean ``floor(sum(mag) / 2048)``.

Of the two peaks, ``p1`` is the larger and ``p2`` the other. The earlier peak
is ``p1`` when ``(p2 - p1) mod 2048 < 1024``, and ``p2`` otherwise. In the sync
symbol the main path is the later peak when its magnitude times 16 is above
``ECHO_RATIO`` times the earlier one's, and otherwise the earlier peak. The
detector keeps the spacing ``(later - earlier) mod 2048``, the choice (earlier
or later) and the side of ``p1`` (earlier or later). A signaling symbol whose
spacing is within 2 of the sync spacing, and whose ``p1`` is on the same side,
takes the same choice without comparing magnitudes again. Otherwise it applies
the rule afresh. So a steady echo near the ratio does not flip between symbols.

The side condition is needed because the second peak is often a sidelobe of the
main lobe. The correlation over 1,499 subcarriers has sidelobes of about 8% at
five samples on either side, and a sidelobe on the other side gives the same
spacing with the opposite choice. A symbol with a single peak takes it as its
main peak, and a sync symbol with a single peak keeps no spacing, so every
signaling symbol then applies the rule afresh.

A symbol is valid when it has at least one peak and its main peak's magnitude
times 16 is at least ``PEAK_RATIO`` times the mean. The sync timing is the
first sample of the sync symbol's A, and signaling value ``i`` is
``(p_i - p_{i-1}) mod 2048``, where ``p_i`` is the main peak position of
symbol ``i``.

The sync window starts within 1,024 samples of the first sample of A, so ``p0``
is read as a signed 11-bit offset from ``w0``. The timing is ``w0 + p0`` when
``p0 < 1024`` and ``w0 + p0 - 2048`` when ``p0 >= 1024``. The bound holds
because the lag-2048 metric can only cross while its 520-sample sum overlaps
the last 520 samples of A, which C repeats. So ``n_c`` lies within samples
2,048 to 3,086 of the sync symbol and ``w0`` within 524 samples of A. An echo
taken as the main path adds its delay, which leaves room for echoes up to 500
samples. A candidate taken late in the crossing, as at the end of a holdoff,
can start the window after the first sample of A, and ``p0`` is then above
1,524. The record keeps the raw ``p0``.

Detection is sure of an echo of the direct path's strength up to 498 samples
late, with the reset register values and 20 dB SNR. On the model every such
bootstrap passed its metric checks and gave its record with the right values.
At 500 samples one of 20 failed a metric check, and an echo 504 samples late,
the lag of the B test, gave no sync candidate at all (``runs/m2_echo_reach.rst``).

For a signal off the sample grid a split lobe can give its peak to either
sample, so a signaling value can be one off.

A signaling symbol's decision waits for the inverse transform and for either a
crossing in its metric check window or the window's close after sample
``e_i + 256``, so a paused stream can hold it.

Failure and holdoff
~~~~~~~~~~~~~~~~~~~

A sync symbol that is not valid, or a signaling symbol that is not valid or
fails its metric check, ends the bootstrap without a record. A failure of
symbol ``i`` (0 for the sync symbol) counts at sample
``d_i = w0 + 3576 + 3072*i``, the start of the window after it. At the rated
clocks every symbol is decided before that sample arrives: the sync symbol
takes 17,344 cycles and a signaling symbol at most 12,229 (bench
``test=workload``), while the 1,529 and 1,025 samples from the end of their
windows to ``d_i`` last 19,909 and 13,346 cycles. The search then ignores
candidates at samples below ``d_i + HOLDOFF*3072``, with the ``HOLDOFF`` in
force when the failure is decided, so a later load does not change the holdoff
in progress. After a record the search resumes at ``d_3``, with no holdoff.
Both rules count samples and not cycles, so the model and the RTL take the same
candidate.

A front-end restart ends the bootstrap in progress without a record, and clears
the holdoff with the rest of the detection state. It keeps the sequence number,
the dropped count, the status registers other than the control state, the
output FIFO and the loaded configuration.

Records
-------

See ``doc/interface.rst``. Records are only made for complete bootstraps.

Resets
------

Each reset is asserted asynchronously and released through a ``reset_sync`` in
each clock domain that it reaches.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_core_n``
     - every ``clk_core`` register but the status snapshot and the
       acknowledges of the register crossings, the FIFO read side, and through
       a synchronized copy the FIFO write side; ``res_valid`` is low while it is
       asserted
     - 100 ns (four ``clk_dfe`` cycles)
   * - ``rst_dfe_n``
     - the FIFO write side, and through a synchronized copy the FIFO read side;
       in the core it ends the current bootstrap without a record and restarts
       the sample index, the sums and the search
     - 100 ns (four ``clk_dfe`` cycles)
   * - ``rst_ring_n``
     - the ring slice but its committed set; flits are dropped and
       ``ring_out_valid`` is low while it is asserted
     - 200 ns (four ``clk_ring`` cycles)

A reset of the front end alone loses samples, so the positions of later
symbols would no longer match the scheduled windows. It therefore ends the
bootstrap in progress, and keeps what Failure and holdoff lists.

Configuration and status crossings
----------------------------------

The ring slice holds the working configuration, written by ring flits. A write
to ``COMMIT`` copies it into the committed set and toggles the request. The
core, when its request synchronizer differs from its acknowledge and it is
not working on a bootstrap (searching with no candidate, or waiting after one),
loads the whole committed set in one cycle and sets its acknowledge equal to
the request. The committed set stays frozen while request and synchronized
acknowledge differ. A commit that arrives then is held as pending and made as
soon as the first completes. ``COMMIT`` reads busy from a commit written until
the core has loaded it, held commits included. While the core is not working
on a bootstrap and the status shows a load since the core reset, busy clears
within five ``clk_ring`` cycles of the edge that takes the last commit. We
measured three on the slice's unit testbench over drifting clock phases and
allow one more edge for each synchronizer. Before the status first shows a
load after a core reset, busy also waits for it, which comes within 18
``clk_ring`` cycles of the core's release: the slice renews the commit within
ten, the core loads it within one more, and a snapshot is at most seven cycles
old (below).

Status returns the same way. The slice toggles a snapshot request whenever it
has copied the previous answer, and the core answers with a copy of its status
registers. The status registers are at most seven ``clk_ring`` cycles old (5.5
measured, with the same allowance).

Neither crossing's source has a reset, so no reset changes it while the other
side may copy it:

- A ring reset clears the working registers and both requests, and leaves the
  committed set as it was, since no commit is made while the reset asserts.
  It commits the reset values at the first ``clk_ring`` edge after the reset,
  or holds the commit as pending while an earlier commit's acknowledge is
  outstanding, and
  ``COMMIT`` reads busy until the core has loaded them. The slice then asks for
  a snapshot opposite to the acknowledge it sees and copies nothing before the
  core has answered.
- A core reset leaves the snapshot and both acknowledges as they were. During
  the reset the core acknowledges a commit without loading it and answers a
  snapshot request with the reset values, so the status registers show the
  last snapshot before the reset or the reset values, never a mix. The core
  loads only on a request toggle. Once a snapshot asked for after the last
  acknowledge shows no load since the core reset, the slice toggles the request
  again over the unchanged committed set, and ``COMMIT`` reads busy until the
  core has loaded it.

The synchronizers of the requests and acknowledges are not reset, so each side
sees the other's toggle as soon as its own reset ends.

Modes
-----

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are
1, every clock runs at 25 MHz, and the clock gate passes the clock. Chains 0 to
7 are on ``clk_core``, chain 8 on ``clk_dfe`` and chain 9 on ``clk_ring``.

Scan and shift budgets
~~~~~~~~~~~~~~~~~~~~~~

The tester drives ``scan_in`` and samples ``scan_out`` on the clock of each
chain, with delays counted from the mean clock arrival at the registers. The
same budgets hold in both modes, so that the chain ends also meet the 12.5 ns
core period in ``func``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 1.0 ns, 8.0 ns
     - 0.0 ns, 8.0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_dfe``
     - 1.0 ns, 8.0 ns
     - 0.0 ns, 8.0 ns
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_ring``
     - 1.0 ns, 8.0 ns
     - 0.0 ns, 8.0 ns

In ``shift`` the functional ports keep their ``func`` budgets against the
40 ns clocks. ``scan_en`` and ``test_mode`` are held by case analysis in both
modes and have no budget.

.. _arithmetic:

Floorplan
---------

The die is 4,744.66 x 1,355.52 um with a 10 um margin. From south to north the
core holds a 90 um strip, a macro row, the centre channel, a macro row and a
90 um strip. From west to east it holds the west end (646 um), the ring
cluster, a 400 um gap with the derotator, the working-bank cluster and the east
end (646 um). Each cluster is two rows of two banks with a gap inside each row,
100 um for the ring banks and 200 um for the working banks.

Size
~~~~

The frozen RTL synthesizes to 56,745 cells (about 57,000) with 477,931 um2 of
standard cells, 523,635 um2 once the flops are scan flops, beside the eight
macros' 2,276,308 um2. Two butterflies a cycle are needed to meet the cycle
budgets, so the size is not reduced further. Placement with taps, repair
buffers and scan adds about as many instances again (114,392 in run r3).

Macro edges
~~~~~~~~~~~

The macro (683.1 x 416.5 um, unrotated) has pins on every edge. The table
counts the nets on each edge of one bank in the last layout's netlist.

.. list-table::
   :header-rows: 1

   * - edge (unrotated)
     - pins
     - ring bank nets
     - working bank nets
   * - bottom
     - port 0 write data, mask, read data, two address bits; two port 1 address bits
     - 72
     - 40
   * - top
     - port 1 read data, two address bits, clock
     - 27
     - 35
   * - left
     - port 0 clock, select, write enable, seven address bits
     - 10
     - 10
   * - right
     - port 1 select, five address bits
     - 6
     - 6

Each row turns its busiest edge to the centre channel and port 1's address edge
to the gap inside the row. A ring bank reads on both ports. Port 0 carries the
writer's data and the correlator's old and lagged reads, and port 1 only the
window copy's reads, so port 0's bottom edge faces the
channel (south row MX and R180, north row R0 and MY). A working bank writes on
port 0 and reads on port 1, and port 1 faces the channel (south row R0 and MY,
north row MX and R180), because its read data leaves the macro after the
falling edge and feeds the operand crossbar and butterflies there.

Buses
~~~~~

- Ring banks: the writer's data, mask and low address bits and port 0's read
  data for the correlator meet the channel at the inner edges. The window
  copy's read data (port 1, 24 bits a bank) is captured at the outer edge and
  reaches the channel through the 100 um row gap.
- Working banks: read data enters the channel directly. The write data, mask
  and low address bits of port 0 (40 nets a bank) leave the channel through
  the 200 um row gap to the outer edges. The port 0 clock, select, enable and
  high address pins face the clusters' outer sides.
- The register that captures each read-data pin is fixed in the first free
  row beside the pin, and each address and mask pin is driven by a fixed
  inverter beside it from a register right behind.

The gaps are sized from the vertical tracks. At the global-route adjustments
met2 keeps 1.63 and met4 1.03 usable tracks per micron, so the 92 nets through
a working-bank gap (80 to the outer edges and 12 on the gap edges) need about
35 um and the 66 through a ring-bank gap about 25 um. The gaps hold soft
placement blockages, so that only buffers and the fixed pin cells sit there.

The macro rows' top edges sit 0.2 um above a multiple of the 6.9 um
global-route cell. The macro's obstruction ends 0.62 um inside its edge, so it
stays below the cell line and the row of cells along the pins keeps its
vertical capacity. At 0.8 um (runs r3 to r5) the obstruction reached 0.18 um
across the line, the router closed that row's met2 edge over the whole macro
width, and most of the global-route overflow stood there. Met1 keeps a reserve
of 0.35 at global route and met3 none, which leaves about 2.4 free horizontal
tracks per micron across the channel at a strap column.

Regions
~~~~~~~

The ring slice, detection control and the core and ring reset synchronizers
are fenced into the west end, and the Zadoff-Chu generator, offset search,
peak tracker and result port into the east end. Each fence stops 60 um short
of the cluster beside it, clear of the macro pins on the clusters' outer
sides. A gate joins a fence when every register and output that it feeds
belongs to that end, so the fences hold the units' whole cones. The fences
are exclusive, so the correlator sits in the ring cluster's channel and not
in the west end. The sample FIFO sits under the ``dfe_`` pins above the ring
cluster, and the derotator and transform logic are placed freely in the
channel and the strips. About 700 nets join the west end to the rest,
among them 255 that run the length of the die from detection control to the
east end's units, and the 47 ``ring_out_`` outputs. The result port takes
detection control's record fields (timing, signal spacings, sync position and
cycle counts, 108 bits) into registers of its own in the cycle of
``record_valid``, so that those nets are crossed register to register with
only a load enable at the east end, and the word and FIFO multiplexers start
from local registers (review finding F2; run r6 missed setup by 0.913 ns on
the unregistered path). Detection control changes the fields only in a later
bootstrap, so the words are unchanged.

Placement targets a density of 0.40 with a site of padding on the right of
every cell, so that the channel keeps met1 free for pin access. Signals route
on met1 to met4, with met1 and met3 horizontal.

Arithmetic
----------

The reference model is bit-exact to the rules below.

Phasors
~~~~~~~

``phasor(a)``, for an 11-bit angle ``a`` in units of ``2*pi/2048``, is
``(round(32767*cos(2*pi*a/2048)), round(32767*sin(2*pi*a/2048)))``, with
``round`` to the nearest integer and halves away from zero. The twiddle tables
hold the first octant (``a = 0 .. 256``) and unfold the rest by symmetry,
which gives exactly the same values.

Complex product and butterfly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a phasor or 16-bit operand ``W`` and a 16-bit operand ``b``:
``t_re = (W_re*b_re - W_im*b_im) >>> 15`` and
``t_im = (W_re*b_im + W_im*b_re) >>> 15``, computed exactly and then shifted
(18 bits result). The butterfly gives ``a + t`` and ``a - t``. In a scaled
stage both results are shifted right by one (``>>> 1``). Every result is
saturated to 16 bits signed.

Block floating point
~~~~~~~~~~~~~~~~~~~~

A transform stage is scaled when the largest ``max(|re|, |im|)`` over all 2,048
values it reads is at least 8,192 (``|-32768|`` is 32,768). The first stage of
each transform uses the largest value written into the working memory by the
copy or by the conjugate multiply. The block exponent of a transform counts its
scaled stages. With this rule no value exceeds 16 bits, so the saturation never
acts in practice.

Transforms
~~~~~~~~~~

The forward transform takes the window in natural order (window sample ``t``
at element address ``t``) and leaves bin ``f`` at address ``bitrev11(f)``. Stage
``t = 0 .. 10`` has span ``h = 1024 >> t``. Block ``g`` (addresses
``2*h*g .. 2*h*g + 2*h - 1``) pairs each address ``i`` of its lower half with
``i + h``, with twiddle ``phasor(-bitrev_t(g) * h)``, where ``bitrev_t``
reverses ``t`` bits. This is ``X[f] = sum x[t]*exp(-j*2*pi*f*t/2048)`` with
one right shift per scaled stage.

The inverse transform takes bit-reversed order and gives natural order. Stage
``t = 0 .. 10`` has span ``h = 1 << t``, and position ``j`` in its block
(``0 .. h-1``) has twiddle ``phasor(j * (1024 >> t))``.

Element address ``a`` is in working bank ``{parity(a), a[0]}`` at row
``a[10:2]``. With two butterflies a cycle at ``a`` and ``a ^ 1`` (span above 1)
or at ``a`` and ``a ^ 2`` (span 1), the four operands of a cycle are in four
different banks. Each stage reads only after the previous stage's last write.

Derotation
~~~~~~~~~~

Window sample ``j`` (0 to 2047) is multiplied by ``phasor(a_j)`` with
``a_j = ((-theta * j) mod 2^27) >> 16``. With ``x`` the 12-bit sample and ``P``
the phasor, ``y_re = (x_re*P_re - x_im*P_im) >>> 12`` and
``y_im = (x_re*P_im + x_im*P_re) >>> 12`` (at most 15 bits) are written to
element address ``j``.

Integer offset search
~~~~~~~~~~~~~~~~~~~~~

For bins ``f = -754 .. 754`` (bin ``f`` is at address ``bitrev11(f mod 2048)``):

- ``d[f] = sat16((Y[f] * conj(Y[f-1])) >>> 16)``, the complex product computed
  exactly;
- ``e[f] = d[f] * phasor(r_f)`` by the complex product rule above, kept at
  18 bits without saturation, with
  ``r_f = floor(((q*(f+749)) mod 1499) * 2048 / 1499 + 1/2) mod 2048``;
- for each ``v = -5 .. 5`` with ``m = f + 749 - v`` in ``1 .. 1498`` and
  ``m`` not 749 or 750, the accumulator ``A_v`` adds ``e[f]`` when
  ``p(m) = p(m-1)`` and subtracts it otherwise, where ``p(m)`` is the sync
  symbol's PN bit of element ``m`` (Signal).

The integer offset is the ``v`` of the largest ``mag(A_v)``, the lowest ``v``
among equal ones. The reference differential ``R[m]*conj(R[m-1])`` is
``exp(-j*2*pi*q*m/1499)`` times the PN product, a pure phase ramp, so turning
``d`` once by the ramp leaves only a sign for each candidate.

Conjugate multiply
~~~~~~~~~~~~~~~~~~

For element ``m = 0 .. 1498`` other than 749, with ``u = (q*m*(m+1)) mod 2998``,
``b_m = (floor((u*2048 + 1499) / 2998) + 1024*p(m)) mod 2048`` is the angle of
``conj(z(m)*c(m))``. Bin ``f = m - 749 + v`` becomes ``phasor(b_m) * Y[f]`` by
the product rule, saturated to 16 bits. Every other bin counts as zero: the
multiply pass covers bins -754 to 755 only, and the first inverse stage reads
the bins outside that range as zero instead of reading the memory. Here
``p(m)`` is the PN bit of element ``m`` of the symbol being decoded.

PN register
~~~~~~~~~~~

The PN register ``r`` (16 bits) is loaded with ``PN_SEED`` at the start of each
bootstrap. Each step gives the bit ``p = r[0]`` and then loads ``r`` with
``{r[0] ^ r[1] ^ r[14] ^ r[15], r[15:1]}``. The first step gives bit 0, that of
elements 0 and 1,498 of the sync symbol.

The step can be undone: the state before ``r`` is
``{r[14:0], r[15] ^ r[0] ^ r[13] ^ r[14]}``. The generator therefore keeps no
store of a symbol's 749 bits. It steps forward from element 0 to element 749
and back from there, so that element ``1498 - k`` sees the state of element
``k`` again, and the state at element 749 starts the next symbol. With two
elements a cycle the pair steps forward by two up to pair 748 and 749, keeps
its state from there to pair 750 and 751, and steps back by two after that.

CORDIC
~~~~~~

The angle of ``P = (x, y)`` (27-bit components, held in 30 bits): if ``x < 0``
then ``x, y = -x, -y`` and ``theta = 32768``, else ``theta = 0``. Then for
``i = 0 .. 14``: when ``y >= 0``, ``x, y = x + (y >>> i), y - (x >>> i)`` and
``theta += T[i]``; otherwise ``x, y = x - (y >>> i), y + (x >>> i)`` and
``theta -= T[i]``, with ``T[i] = round(atan(2^-i) * 65536 / (2*pi))``. The
result is ``theta mod 65536`` read as signed.
