Sustained run: error sum over the model
=======================================

The first whole bench run passed nine of its ten runs. The sustained run
failed on the second packet's error sum (summary word 3), which read 15.8%
(0.64 dB) over the reference model, against a tolerance of 3% or 0.3 dB.

::

    FAIL workload packet 1: summary word 3 is 0x00000000000be745,
    model 0x00000000000a47f0 (3% or 0.3 dB plus 2^10)

Cause
-----

Capture, the skid beat, the derotator and the FFT were ruled out first: every
buffer write matched the case file, the derotator stayed within 1 LSB of the
model, and the FFT's output powers matched at all 4,096 tones. Fed with the RTL's
own FFT output, the model gave a lower error than the RTL, so the excess arose
in the per-tone unit. It was spread evenly over all tones, which points at a
gain error common to every tone.

The reciprocal truncated 2H to 14 bits, truncated the normalized power before
its table, and interpolated with chords that always lie above 1/m. On a flat
channel every coefficient then carries the same small gain bias (+2e-4 in this
packet), and the biases add coherently. Only 2,444 of 4,096 coefficients equalled
the correctly rounded 1/H. The phasor was also cut from 16 to 14 bits before the
rotation, one bit short of the eight fraction bits the specification gives.

Fix
---

The reciprocal now rounds its estimate to 16 bits, keeps a 32-bit power, and uses
a table of 128 chords centred on the curve. The phasor keeps all its bits. The
specification and the model were then brought to the RTL's derotator CORDIC
(four guard bits, angles in 2^-24 turn), its phasor (the pilot CORDIC's
micro-rotations applied to the gain) and its equalizer (two roundings), which
removed the model's own noise from the store comparisons.

.. list-table::
   :header-rows: 1

   * - Word 3
     - Before
     - After the fix
     - Model
   * - Sustained run, packet 0
     - 661,204 (-6.0%)
     - 710,102 (+0.9%)
     - 703,772
   * - Sustained run, packet 1
     - 780,101 (+15.8%)
     - 678,676 (+0.7%)
     - 673,776
   * - Error floor
     - -62.43 dB
     - -62.48 dB
     - -62.5 dB

Correctly rounded coefficients rose to 4,032 to 4,079 of 4,096. The change cost
about 820 cells in the reciprocal and the equalizer, whose synthesis slack alone
is thin (3 to 4 ps). After it, all ten runs pass.
