Reciprocal to the bit and the dead tone
=======================================

The bench allowed the store's coefficients 2% plus one LSB, because the model
computed 2/h in floating point and rounded once, while the reciprocal rounds on
the way. Two mutants of the reciprocal survived inside that allowance (a
``slope_table`` entry and ``step_6[10]`` stuck at 0). Separately, the RTL and
the model disagreed on a populated tone whose estimate is exactly 0, which no
case held.

Cause and fix
-------------

The specification now gives the reciprocal step by step (plan, Reciprocal),
and the model follows it in integers. After the cases were regenerated, every
coefficient of every store file matched the RTL exactly, so the testbench
compares the coefficient fields bit for bit.

The RTL counts a tone with an estimate of 0 as populated, with flatness 0, in
summary words 4, 9 and 10, while the model left it out. Counting it is what you
want from an analyzer, because it makes a dead tone the smallest flatness. The
model now counts every populated tone. Two cases (dead_tone and dead_pilot)
send nothing on a data tone and on a pilot. Against the model before that
change they failed in the orders run:

::

    FAIL dead_tone packet 0: summary word 4 is 0x000001d4000000f2, model 0x000001d4000000f1 (exact)
    FAIL dead_tone packet 0: summary word 9 is 0x00054c4b00000000, model 0x00054c4b00036a0c (3% each)
    FAIL dead_pilot packet 0: summary word 4 is 0x000001d4000000f2, model 0x000001d4000000f1 (exact)
    FAIL dead_pilot packet 0: summary word 9 is 0x00054bfb00000000, model 0x00054bfb000369bc (3% each)

The two mutants were made by hand in copies of the RTL that were not kept, and
the whole bench was run on each (``signoff run signoff/potomac.toml -j 2
--only bench``) with the exact comparison:

::

    slope_table entry 53, bit 7 inverted:
    FAIL orders: store pair 42 (tones 42 and 214) coef_b differs: got 0x04a35e0b03fcb731aab81e78b9f14e31, model 0x04a35e0b03fcb731aab82e78b9f14e31
    step_6[10] stuck at 0:
    FAIL sizes: store pair 105 (tones 105 and 1943) coef_a differs: got 0x0c235e00000c8722aa47635f56c11431, model 0x0c235e00000c8722aa47635f56c11331

A trial case with a dead even tone after a 2x LTF (20 MHz, tone 238), not
kept, also matched the model in the store and the summary. Its odd neighbors
take the mean of the 0 and their other neighbor, so their coefficient
exponents drop by one (twice the coefficient), their flatness codes read a
quarter of their neighbors' (673 against 801), and their error sums make the
packet's EVM -22.9 dB. Whether the interpolation should skip a dead neighbor is
open (README, Open items).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Bench, RTL as frozen
     - 15 of 15, 54 s
     - 15 of 15, 51 s
   * - Bench, ``slope_table`` entry 53 bit 7 inverted
     - survived (mutant 11 of seed 3)
     - 11 of 15 (orders, ltf2x, impair, ahb fail)
   * - Bench, ``step_6[10]`` stuck at 0
     - survived (mutant 4)
     - 11 of 15 (sizes, ltf2x, impair, ahb fail)
   * - dead_tone and dead_pilot, orders run
     - words 4 and 9 differ
     - pass
   * - Orders run alone
     - 0.26 s
     - 0.35 s
   * - Mutants, default draw, all and control
     - 27 of 30 and 17 of 20 (closure run)
     - 28 of 30 and 17 of 20, 366 s

The before column of the first row is commit 8b65aa8, the after column commit
6ef6f01. Each hand-made mutant row ran the testbench and cases of commit 04f1d61 on a
copy of the frozen RTL with the one change made. The default draw of mutants
ran with ``signoff run signoff/potomac.toml -j 4 --only mutants`` on commit
6784a49. Mutant 4 (``step_6[10]``) is now caught, and the survivors are
``derotator.rounded_q[14]`` and ``tone.qam[2]`` in all logic and 93, 102 and 110
in control, which the plan lists. The other draws (seeds 1 to 5) were not run
again. With the reciprocal exact, the summary words of every case also
matched the model exactly in a trial comparison that was not kept. The store's
sum and image fields still differ by one mantissa LSB in some pairs, since the
model rounds each increment before it adds, so those comparisons keep their
tolerances.
