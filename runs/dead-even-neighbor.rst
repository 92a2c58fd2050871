Dead even tone next to interpolated odd tones
=============================================

After a 2x LTF the interpolation decides from the roles alone whether an even
neighbor is usable. A populated even tone whose LTF bin is exactly 0 is
therefore averaged into both odd tones beside it, which halves their estimates.
The RTL and the model agree on this, but no case held such a tone, so the bench
did not check it and the documents called the behavior undecided.

Cause and fix
-------------

Skipping a dead neighbor needs a change of the RTL, which stays frozen. The
behavior is now specified as built (interface specification, Dead tones) and
held by a new case, dead_ltf2x, in the orders test. It sends nothing on the even
data tone 238 (-18) of a 20 MHz 256-QAM packet after a 2x LTF replayed twice.
The generator refuses the case unless that tone is an even data tone between
populated odd tones and its LTF bin is exactly 0. It was seen to refuse tone 238
with seed 721 (bin not 0) and tones 240 (a pilot) and 237 (odd).

The model gives tones 237 and 239 flat code 673 against 801 on tones 236 and
240, coef_exp 9 against 10, and the packet an EVM of -22.9 dB. To show that the
case sees the interpolation, the model was changed in a scratch copy to skip a
neighbor whose estimate is 0. Only the dead_ltf2x store and summary files
changed (EVM -42.9 dB), and the bench on the frozen RTL then failed:

::

    FAIL dead_ltf2x packet 0: summary word 3 is 0x000000000196c186, model 0x0000000000040f9b (3% or 0.3 dB plus 2^10)
    FAIL dead_ltf2x: store pair 17 (tones 17 and 239) coef_b differs: got 0x01b709aa800a87239acdab69bf6c6a13, model 0x01b70901000c8723aacdab69bf6c6a13
    FAIL dead_ltf2x: store pair 19 (tones 19 and 237) coef_b differs: got 0x0dd447ae800a87239acfab4ebebc7a13, model 0x0dd44701800c8723aacfab4ebebc7a13

When the RTL is changed to skip a dead neighbor, the model needs the same change
and the cases must be regenerated, after which dead_ltf2x is the case that
differs.

Results
-------

Every bench row ran ``signoff run signoff/potomac.toml -j 2 --only bench``. The
before column is commit a1765c6, the after column commits be66be2 and 18a6ec7,
which hold the same testbench and cases. Each was run twice. The new case adds
about 0.08 s to the orders run, and the rest of the difference lies in
compilation and in the load of the machine, since the two after runs differ by
3 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Bench, RTL as frozen
     - 15 of 15, 54 s and 53 s
     - 15 of 15, 56 s and 59 s
   * - Orders run alone
     - 0.34 s and 0.36 s
     - 0.43 s and 0.42 s
   * - Bench with the model skipping a dead neighbor
     -
     - 14 of 15, the orders run fails on dead_ltf2x
   * - Mutants, default draw, all and control
     - 28 of 30 and 17 of 20, 366 s at ``-j 4`` (commit 6784a49)
     - 28 of 30 and 17 of 20, 459 s at ``-j 3``

The model change for the third row was made in a copy of commit 18a6ec7 that was
not kept. The mutants ran with ``signoff run signoff/potomac.toml -j 3 --only
mutants`` on commit 18a6ec7 and left the same survivors as before
(``derotator.rounded_q[14]`` and ``tone.qam[2]`` in all logic, 93, 102 and 110
in control). Their times are not comparable, because the thread counts differ.
The other draws of mutants, coverage and the flow were not run.
