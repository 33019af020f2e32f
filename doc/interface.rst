Bootstrap detector interface
============================

This note gives what is seen at the ports and registers of ``bsd``, and the
outcome wherever two requests meet on one address or resource. The function
behind it is in ``doc/specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 14 46

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 80 MHz, west edge
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, west edge
   * - ``clk_dfe``
     - in
     - 1
     -
     - front-end clock, 49.152 MHz, north edge
   * - ``rst_dfe_n``
     - in
     - 1
     - async
     - front-end reset, active low, north edge
   * - ``dfe_i``, ``dfe_q``
     - in
     - 12 each
     - ``clk_dfe``
     - sample, two's complement, north edge
   * - ``dfe_valid``
     - in
     - 1
     - ``clk_dfe``
     - sample strobe, at most one cycle in eight
   * - ``res_data``
     - out
     - 32
     - ``clk_core``
     - record word, south edge
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - word valid
   * - ``res_last``
     - out
     - 1
     - ``clk_core``
     - last word of a record
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - consumer takes the word
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 20 MHz, west edge
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low, west edge
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``
     - in
     - 1 each
     - ``clk_ring``
     - incoming flit, west edge
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 12, 32
     - ``clk_ring``
     - incoming flit address and data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_done``
     - out
     - 1 each
     - ``clk_ring``
     - outgoing flit, east edge
   * - ``ring_out_addr``, ``ring_out_data``
     - out
     - 12, 32
     - ``clk_ring``
     - outgoing flit address and data
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     -
     - scan chains; in functional use ``scan_out`` shows the last flop of each chain and has no meaning

The block is rated for ``clk_core`` and ``clk_dfe`` within 100 ppm of their
nominal frequencies and ``clk_ring`` at any frequency from 100 kHz to 20 MHz,
with no phase relation between the three. With a slower ``clk_ring``,
``rst_ring_n`` must last four of its cycles. A core reset puts the core on its
reset configuration until it loads the committed set again, which the slice
renews within ten ``clk_ring`` cycles of the release: 100 us at 100 kHz,
against the 418 us to sample 2,567, the first at which a sync candidate can
come.

Sample port
-----------

A sample is taken at a rising edge of ``clk_dfe`` with ``dfe_valid`` high.
A reset ends, for the logic behind a port, at the second rising edge of that
port's clock after the reset input rises. So the first transfer taken after a
reset is the one at the third edge, and a transfer at either of the first two
edges is lost.
Samples must be at least eight ``clk_dfe`` cycles apart. A sample taken while
``rst_dfe_n`` or ``rst_core_n`` is low, or while the eight-entry FIFO is full,
is lost. The FIFO cannot fill in normal operation, because the writer waits for
the copy for at most five samples.

Result port
-----------

A word moves at a rising edge of ``clk_core`` with ``res_valid`` and
``res_ready`` both high. Once ``res_valid`` is high it stays high, with the same
word, until the word moves or ``rst_core_n`` is asserted. ``res_valid`` is low
during a core reset and for the first cycle after it.

Each bootstrap gives one record of six words:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - word
     - bits
     - content
   * - 0
     - 31:24
     - code ``0xB5``
   * -
     - 23:16
     - sequence number, one more than the previous record made (dropped records
       count too), 0 for the first after a core reset
   * -
     - 15:8
     - records dropped since the core reset, saturating at 255
   * -
     - 7:0
     - symbols in the bootstrap (4)
   * - 1
     - 31:0
     - timing: sample index of the first sample of the sync symbol's A
   * - 2
     - 15:0
     - fractional offset ``theta`` (signed, in 1/65536 of a subcarrier)
   * -
     - 23:16
     - integer offset (signed, subcarriers, -5 to 5)
   * -
     - 31:24
     - 0
   * - 3
     - 10:0, 26:16
     - signaling values 1 and 2; other bits 0
   * - 4
     - 10:0, 26:16
     - signaling value 3, and the sync peak position ``p0``; other bits 0
   * - 5
     - 15:0, 31:16
     - ``sync_cycles`` and the largest ``signal_cycles``, saturating at 65,535

``res_last`` is high with word 5 only, and low whenever ``res_valid`` is low.
``res_data``, ``res_valid`` and ``res_last`` each come straight from a register
clocked by ``clk_core``, so each has one clock-to-output path.

Signaling value ``i`` is ``(p_i - p_{i-1}) mod 2048``, with ``p_i`` the main
peak position of symbol ``i`` (specification, Peak and decision). A/321 takes
each symbol's absolute cyclic shift as the previous one less the relative
cyclic shift ``M_i``, so the value equals ``(2048 - M_i) mod 2048``.

The output FIFO holds eight words, the one on ``res_data`` included. A record
that finds fewer than six free entries when it is made is dropped whole and
counted.

A core reset empties the FIFO and can cut a record in transfer. The consumer
frames records by ``res_last``: on a word with ``res_last``, the record is the
six words up to and including it, and its first word carries ``0xB5`` in bits
31:24. Words before those that belong to no such record are the rest of a cut
record and are discarded. ``res_last`` only ever closes a whole record, so the
first record after the reset is framed correctly.

Register ring
-------------

A flit moves on every ``clk_ring`` edge with ``ring_in_valid`` high. Each flit
is registered and leaves on the east edge one cycle later. The slice serves a
flit with ``ring_in_done`` low and ``ring_in_addr[11:8] = 0x3``. A write sets
the register at ``ring_in_addr[7:0]`` and the flit leaves with ``done`` high. A
read leaves with the register's value in ``data`` and ``done`` high. A read of
an unused address gives 0, and a write to it or to a read-only register is
ignored, both with ``done`` high. Every other flit leaves unchanged. While
``rst_ring_n`` is low flits are dropped and ``ring_out_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - addr
     - register
     - access
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - rw
     - 0x1
     - 0: detection enable
   * - 0x01
     - ``THRESHOLD_SYNC``
     - rw
     - 0xE00
     - 11:0: lag-2048 threshold, signed, in 1/256 of a bit (-512)
   * - 0x02
     - ``THRESHOLD_B``
     - rw
     - 0xE00
     - 11:0: lag-504 threshold, same units
   * - 0x03
     - ``ROOT``
     - rw
     - 137
     - 10:0: Zadoff-Chu root ``q`` (1 to 1,498)
   * - 0x04
     - ``PN_SEED``
     - rw
     - 0x0001
     - 15:0: PN register initial value (not zero)
   * - 0x05
     - ``HOLDOFF``
     - rw
     - 1
     - 3:0: holdoff after a failure, in symbols of 3,072 samples
   * - 0x06
     - ``PEAK_RATIO``
     - rw
     - 0x80
     - 7:0: least main peak to mean ratio, unsigned, 4 fraction bits (8.0)
   * - 0x07
     - ``ECHO_RATIO``
     - rw
     - 0x18
     - 7:0: ratio above which the later peak is the main path (1.5)
   * - 0x08
     - ``COMMIT``
     - rw
     - 0
     - write: commit the configuration. Read: bit 0 busy, from a commit
       written until the core has loaded it, held commits included, and
       while the status shows no load since the core reset. Bit 1 pending,
       while a commit is held behind one not yet loaded
   * - 0x10
     - ``STATUS``
     - r
     - 0
     - 2:0 control state, 8 configuration loaded since the core reset. The
       states are 0 search, 1 candidate (from the candidate until the copy
       starts), 2 sync (until the sync symbol's decision), 3 signaling (until
       the last signaling decision) and 4 waiting (after a failure until the
       search resumes at ``d_i + HOLDOFF*3072``, or after a record until
       ``d_3``)
   * - 0x11
     - ``RECORDS``
     - r
     - 0
     - 15:0 records made, dropped ones included, 31:16 records dropped
   * - 0x12
     - ``LAST_TIMING``
     - r
     - 0
     - timing of the last record made
   * - 0x13
     - ``CYCLES``
     - r
     - 0
     - 15:0 ``sync_cycles`` and 31:16 largest ``signal_cycles`` of the last
       record made

Registers 0x00 to 0x07 are the working configuration. Bits outside their
fields are not stored and read 0. The core uses the committed set, which a
write to ``COMMIT`` loads from them. A ring reset commits the reset values at
the first ``clk_ring`` edge after it ends, or holds the commit as pending while an earlier commit's acknowledge is
outstanding, and ``COMMIT`` reads busy until the core has loaded them. While
the core is not working on a bootstrap and the status shows a load since the
core reset, busy clears within five ``clk_ring`` cycles of the edge that takes
the last commit. Before the status first shows a load after a core reset, busy
also waits for it, which comes within 18 ``clk_ring`` cycles of the core's
release: the slice renews the commit within ten, the core loads it within one
more, and a snapshot is at most seven cycles old.

Status registers 0x10 to 0x13 show the core's last snapshot, which is at most
seven ``clk_ring`` cycles old. During a core reset they show the last snapshot
before it or the reset values, never a mix.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - ring port 0: writer and correlator
     - One sequencer runs, for each sample, the read of the old word, the
       reads of words ``n-520``, ``n-504`` and ``n-1008``, and then the write,
       in that order. The write comes last so that the stored value, which
       needs the old word and the store scale, is ready in time. None of the
       lagged reads addresses the word written.
   * - writer against the copy
     - The writer may write sample ``n`` only while ``n < r + 2048``, with ``r``
       the next sample the copy has to read. It waits otherwise, and the FIFO
       holds the samples.
   * - working bank read and written at one address in one cycle
     - Never issued: each address is read once a stage, and a stage's first
       read follows the previous stage's last write.
   * - ring write while a commit is busy or pending
     - The working register changes at once. The committed set the core sees
       is unchanged until the next commit, which takes the working registers as
       they are when it is made.
   * - two or more commits while busy
     - The first is made at once and the rest are held as one pending commit,
       made when the first is acknowledged.
   * - commit and sync candidate
     - The order is free. A commit that the core loads before the state leaves
       search serves the bootstrap of that candidate. One that the core sees
       later waits until the bootstrap ends.
   * - output FIFO full
     - The record is dropped whole, counted in word 0 and in ``RECORDS``, and
       consumes a sequence number.
   * - core reset during a record transfer
     - The rest of the record is lost. The consumer frames by ``res_last`` as
       described above.
   * - front-end reset during a bootstrap
     - The bootstrap ends without a record, and the search starts again from
       sample index 0.
