Probe m6: a signaling symbol with one peak
==========================================

The seed 3 draw leaves control mutant 106. In ``rtl/detect_control.sv`` the mutant writes ``memory_valid``
from ``two_peaks`` at every valid symbol instead of at the sync symbol only. The spacing, choice and side
stay those of the sync symbol, so the mutant changes a record only when a valid signaling symbol has
exactly one admitted peak (``second_magnitude`` 0) and a later symbol of the same bootstrap has two peaks
at the sync spacing and side:

- After a sync symbol with two peaks, a signaling symbol with one peak clears the memory, and the next
  symbol applies the echo rule afresh instead of reusing the sync choice.
- After a sync symbol with one peak, a signaling symbol with two peaks sets the memory, and the next symbol
  reuses a choice that the sync symbol never made.

We meant to build the first of these as a case: an echo 200 samples late at 1.8 times the direct path in
the sync symbol and 1.3 times in symbols 2 and 3 (peak ratios of 1.74 and 1.39 on the model, either side of
the 1.5 that ``ECHO_RATIO`` 0x18 sets), no echo in symbol 1, and symbol 1 shaped so that it leaves one peak.
Symbol 2 would then take the echo without the mutant and the direct path with it, which moves signaling
values 2 and 3 by 200. No symbol that we could build on the model leaves
fewer than 300 admitted peaks, so the case was not made. This record gives the attempts and what limits
them. The mutant stays a survivor, neither caught nor proved equivalent.

What one peak asks for
----------------------

The neighbour rule admits ``t`` when ``mag(c[t]) > mag(c[t-1])`` and ``mag(c[t]) >= mag(c[t+1])``. One
admitted peak over the cyclic 2,048 magnitudes therefore means that they rise on one arc and fall on the
other, and that every neighbour difference along each arc has that arc's sign or is zero. A component is at
most 32,768 in size, so a magnitude is at most 49,152, and the rises of one arc add up to at most that. For
a profile of even slope the step is the peak over 1,024, and a step must stand above the rounding of the
transform passes at every one of the 2,048 samples, tails included.

Two features of the datapath work against that:

- The magnitude estimate ``max + min/2`` lies between 1 and 1.118 times the true magnitude, with eight
  maxima and eight minima a turn. Between neighbours whose angles differ, it moves by up to 11.8% of the
  magnitude, far more than a step of 1/1024 of the peak. So the angle of ``c`` must stay almost still, or
  every sample must sit within about 2 degrees of one of the estimator's maxima.
- An angle that stays almost still puts the correlation's spectrum into a few bins. The block exponent is
  then set by those bins, and the rounding in every other bin, about 1 LSB, adds up in the inverse
  transform to tens of LSB at every output.

The attempts
------------

Each attempt ran one symbol through ``run_symbol`` of ``model/bsd_model.py`` (bit exact with the RTL) at
root 137 and PN seed 1, symbol 1's bits, theta 0 and an integer offset of 2, with the window quantized to a
peak of 2,047. The probes were scratch scripts and are not kept in the repository. The rounding is the
error of ``c`` against the same window carried through the passes in floating point, where it was measured.

.. list-table::
   :header-rows: 1

   * - symbol
     - admitted peaks
     - largest magnitude
     - rounding
   * - the 88 symbols that the case files bring to a decision
     - 638 to 711
     - 8,502 to 23,044
     - not measured
   * - channel whose correlation is a triangle 2,048 samples wide, at constant angle (offsets 2, -2 and
       4, theta 0, -5 and 3)
     - 438 to 463
     - 11,600 to 12,100
     - 40 LSB at offset 2 and theta 0, 28 of them from the inverse transform alone, against a step of
       11 LSB
   * - two tones, at bins 0 and 1 of the window, with a negative DC so that the derotation is exact (40
       draws of level and phase)
     - 327 at best
     - 6,733 to 17,980
     - the forward transform leaves 856 bins that should be empty at 1.0 LSB rms
   * - smooth bell across the band, a Gaussian of 60, 120 and 250 bins
     - 479, 402, 540
     - 11,497, 8,364, 11,727
     - tails at 84, 30 and 20 with a spread of 9, 4 and 3 LSB (5th to 95th percentile)
   * - broadband, magnitude a triangle and each angle drawn towards the nearest of the estimator's
       maxima by alternating projections
     - 697
     - 9,170
     - 6.9 LSB (1.4 from the input's rounding), against a step of 8.4 LSB, and the angles miss their
       targets by 0.17 rad rms

The triangle is the profile with the largest smallest step, so it sets the bound for a given peak. With the
spectrum in a few bins its error is four times its step. The forward transform leaves about 1.2 LSB rms in
every bin, and 1,498 bins add up to about 46 LSB at the scale of the largest bin. A triangle's peak is about
twice its largest bin, so even with that bin at the full 16-bit range the peak stands about 1,000 times
above the rounding. A step of 3.5 times the rounding of a difference at each of 2,048 samples needs about
5,000.

With the spectrum spread, the rounding drops below a step, but the angle then moves from sample to sample. A band-limited correlation has 1,498 complex bins,
2,996 real values, against 4,096 conditions for a given magnitude and angle at every sample. The
projections stopped at a residual of 25% of the magnitude, and no other profile we tried did better.

This is not a proof. It bounds the rounding of the inputs that we built, not of every input. An input on
which the passes round exactly, or on which their errors cancel, was not excluded. Nothing in the
specification forbids a signaling symbol with one peak (it says what such a symbol takes as its main
peak), but no symbol of the cases comes near one, and the bench has none.

The draw
--------

``signoff run signoff/bsd.toml --only mutants --seed 3 -j 4 --out build/signoff/m3`` on 98cd6f5, on cores
11 to 14:

.. list-table::
   :header-rows: 1

   * - commit
     - all (at least 85%)
     - control (at least 70%)
     - time
     - survivors
   * - 01e98b0 (m5)
     - 90%
     - 90%
     - 1,072 s
     - 17, 18, 27, control 99 and 106
   * - 98cd6f5
     - 90% (27 of 30, one set aside)
     - 90% (18 of 20)
     - 527 s
     - 17, 18, 27, control 99 and 106

The draw reads the mutant as ``symbol == 2'd0`` stuck at 1 as the condition of line 603, in the logic of
``u_detect.memory_valid`` alone, and could not prove it equivalent. The other survivors are those that m5
read, with the same verdicts.

Not done
--------

- No case or bench check was added, so the bench's time is unchanged and ``signoff run --only
  lock,design,bench`` was not run again for this record.
- The second form of the mutant's effect (a sync symbol with one peak) needs the same kind of symbol and
  was not tried separately.
- A search for an input on which the passes round exactly was not made.
