Small channel estimates
=======================

The dead-tone cases set one estimate to exactly 0, and no case aimed at an
estimate that is small but not 0. Such an estimate is lifted below exponent 0
in the reciprocal, reads flat 0 like a dead tone, and must not be skipped by
the dead-neighbor test of the ECO. The weak user of the orders case, 73 dB
down, does give small estimates by chance. Its 31 even tones read 1 to 7 LSB,
two of them on the I axis and seven on the Q axis, but the case neither aims
nor checks them, and the bench compares its flatness and error words within
tolerances.

The case
--------

small_estimates is a 20 MHz 256-QAM packet with a 2x LTF and two data symbols,
on the layout of the dead-tone cases with eight pilots. Five even data tones
are faded in the LTF and in the data alike. The generator takes the gain from
channel to estimate of each tone from the unfaded packet, and sets the
channel of the tone to the aimed estimate over that gain (70 to 76 dB down,
and 0 for the dead tone). The rounding of the FFT leaves about 3.4 LSB rms on
an estimate, so the faded tones first landed up to 6 LSB from their aims. The
generator then moves single LTF samples, I or Q, by 8 input LSB (one step of
the derotator's output) and keeps each move that does not take the estimates
further from their aims. It took 245 trials and moved 71 of the 256 values,
by 8 to 24 LSB against an LTF of 32,376 rms.

H is given in LTF mantissa LSB with the reference sign removed. The
coefficient is coef_i, coef_q and coef_exp from the model's store, which the
RTL matched.

.. list-table::
   :header-rows: 1

   * - Tone
     - Neighbors
     - Aimed H
     - Before the trim
     - Obtained
     - Coefficient
   * - 100 (+100)
     - dead tone
     - 0
     - 3+3j
     - 0
     - 0, 0, 0
   * - 102 (+102)
     - beside tone 100
     - 2
     - 1-1j
     - 2
     - 2047, 0, 0
   * - 150 (-106)
     - beside pilot 148
     - -2
     - -3+1j
     - -2
     - -2047, 0, 0
   * - 200 (-56)
     - beside tone 202
     - 3j
     - 6
     - 3j
     - 0, -2047, 0
   * - 202 (-54)
     - beside tone 200
     - -4j
     - 5-2j
     - -4j
     - 0, 2047, 0

Flat is 0 on every row. Tone 101 skips the dead tone and takes tone 102 alone
(H = 2), and tone 201 takes the mean of tones 200 and 202 (H = -0.5j, so the
reciprocal gets -j, its smallest input but 0). Both read 2047 on the axis of
their estimate with the sign of 1/H. Their data is faded as well, because in a
first draft of the case a full-level tone equalized with such a coefficient
saturated the equalizer, and the generator refused the case. Tones 103, 149,
199 and 203 take the mean of a faded tone and a normal one, so their estimates
halve, and their errors give most of the EVM of -22.0 dB.

Every estimate of 8 LSB or less on an axis takes the same coefficient, 2047
at exponent 0, because the reciprocal clamps the lifted mantissa. The store
therefore cannot tell these sizes apart. The generator refuses the case unless
the trim reaches every aim exactly, and unless the model's store shows that
coefficient with the right sign and axis and flat 0 on each small tone, and
all 0 on the dead tone. With the trim left out, with the trim cut to 100
trials, and with the sign of tone 201 inverted, it refused:

::

    small_estimates: tone 100 is not dead (coef (2047, -2047, 0), flat 0)
    small_estimates: the LTF trim left the estimates 6 LSB from their aims after 100 trials
    small_estimates: tone 201 does not show an estimate of 0.5j LSB (coef 0 2047 exponent 0, flat 0)

The bench
---------

The testbench patch ``eco/small_estimates.patch`` runs the case in the orders
run after the dead-tone cases. For this case it compares every summary word
exactly, except the cycle count in word 2, which the model only estimates, and
the whole store record, flatness included. A first version compared all of
word 2 and failed on that count:

::

    FAIL small_estimates packet 0: summary word 2 is 0x00000d4603000002, model 0x000008bc03000002 (exact)

With the patch as committed, ``make eco-rtl && signoff run
signoff/potomac-eco.toml -j 4 --only design,bench`` passed:

::

    orders: small_estimates: store compared, 0 pairs differ
    orders: small_estimates: summary and store compared exactly
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 67 s

No mismatch between the RTL and the model was found.

Failing input
-------------

Two changes were made by hand, each in a copy of the patched RTL under
``build/scratch/``, and the bench was run on each copy through a copy of the
configuration that names it (``--only bench``). One copy tests only the real
part for 0 in the dead-neighbor change of ``tone_interpolate``
(``|lower_i`` for ``|{lower_i, lower_q}``, and the same for the upper
neighbor). The other sets the zero flag of ``tone_reciprocal`` from the real
part alone. Both fail in small_estimates on the Q-axis tones:

::

    FAIL small_estimates packet 0: summary word 3 is 0x00000000005b1b8c, model 0x0000000001f54195 (exact)
    FAIL small_estimates: store pair 55 (tones 55 and 201) coef_b differs: got 0x00000058000003250a000000dfb4d331, model 0x0000003a800003250a7ff000dfb4d331
    FAIL small_estimates: store pair 56 (tones 56 and 200) coef_b differs: got 0x00000058000003260a000000e044d531, model 0x0000003e400003260a801000e044d531

The first two lines come from the interpolation copy and the last from the
reciprocal copy. The bench of release 1.2, without the patch, catches both
changes as well, on the weak user of the orders case.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench of release 1.2
     - With the patch
   * - As patched
     - 16 of 16, 67 s
     - 16 of 16, 67 s
   * - Zero test of the interpolation on the real part
     - 15 of 16, 9 failures in orders
     - 15 of 16, 14 failures in orders, 5 in small_estimates
   * - Zero flag of the reciprocal on the real part
     - 15 of 16, 10 failures in orders
     - 15 of 16, 14 failures in orders, 4 in small_estimates

Not checked
-----------

- No change was found that only this case catches. Only the two changes above
  were tried.
- Below exponent 0 the larger part of the coefficient always clamps at 2047,
  so only the smaller part of an estimate off the axes shows the lift itself.
  This case keeps to the axes, and only the weak user of the orders case holds
  such estimates.
- The case is written with ``--eco`` alone, so release 1.0.1's frozen
  testbench and ``tests/cases`` do not hold it.
- Coverage, mutants and the gate-level bench were not run.
- Note that the patch list is part of the key of the ``eco-rtl`` stage. The
  next ``make signoff`` therefore also runs the synthesis and layout stages of
  the ECO again, although the patched RTL is unchanged.
