Measurement m2: echoes of the direct path's strength
=====================================================

The timing rule leaves room for echoes up to 500 samples, but a symbol passes its metric check only
when ``mu2048`` crosses within 256 samples of ``e_i``, and with two paths of about equal strength the
crossing can come from either. We measured on the model how long an echo of the direct path's
strength can be with every bootstrap still passing its metric checks and giving its record.

``scripts/echo_reach.py`` builds one bootstrap between stretches of data with ``model/stimulus.py``'s
stream, sends it over the direct path and an echo of gain 1 whose phase, like the carrier offset
(within ±4.4 subcarriers) and the three signaling values, is drawn from the seed, adds noise at
20 dB SNR, quantizes it to 400 LSB RMS and runs ``model/bsd_model.py`` with the reset registers. A
bootstrap counts when the model gives exactly one record with the drawn signaling values. The
model is that of 259f8e8, which builds and detects the bootstrap as A/321 does (the B test at lag
504). The first run of this measurement, on c9de1bd's model (B test at lag 520), read every
bootstrap up to 480 samples and none at 520.

::

   python3 scripts/echo_reach.py

This is the default sweep (delays 0 to 480 in steps of 20 and 482 to 520 in steps of 2, seeds 1 to
20, about 70 s of CPU time). Its last lines, with the recorded bootstraps left out of each list::

   delay  498  20 of 20
   delay  500  19 of 20  no record (symbol 3 metric)
   delay  502  17 of 20  no record (symbol 1 metric, sync invalid); no record (symbol 2 metric); no record (symbol 1 metric, sync invalid)
   delay  504  0 of 20  no record (20 times, no attempt)
   delay  506  18 of 20  no record (symbol 2 metric); no record (symbol 1 metric, sync invalid)
   every bootstrap recorded, with its values, up to an echo delay of 498 samples

.. list-table::
   :header-rows: 1

   * - echo delay (samples)
     - seeds
     - bootstraps recorded with their values
   * - 0 to 480, steps of 20, and 482 to 498, steps of 2
     - 1 to 20
     - all
   * - 500
     - 1 to 20
     - 19 (symbol 3 fails its metric check)
   * - 502
     - 1 to 20
     - 17
   * - 504
     - 1 to 20
     - none, and no sync candidate was taken
   * - 506 to 520, steps of 2
     - 1 to 20
     - 16 to 20

An echo 504 samples late repeats every sample at the lag of the B test, so the lag-504 metric
crosses through the bootstrap and no sync candidate is taken (no attempt in the model's trace);
the same held at 520 samples with c9de1bd's lag-520 test. Beyond about 500 samples the echo's
repeated part overlaps the direct path's in only part of the lag-2048 window, and noise and the
4-bit stored values decide whether a symbol crosses. The specification quotes 498 samples.

Not checked: other thresholds, SNRs and signal levels, echoes stronger than the direct path,
channels of more than two paths, and the RTL (the bench has no such case; the model and the RTL
agree bit for bit on the bench's cases).
