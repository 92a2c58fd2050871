Exact store sums
================

The testbench compared the store's sum fields within 5% plus two mantissa steps
and the image within 5% of its magnitude plus one step, because the model
rounded each symbol's increment to the field's unit before it added it. The
per-tone unit adds the term with all its fraction bits (10 for sum, 16 for
image) and rounds once when it encodes.

Cause and fix
-------------

Two more details of the encoders kept the model apart. The image encoder takes
its exponent from the leading bit of both parts before rounding, with the
ones' complement in place of a negative part's magnitude, and holds a mantissa
that then rounds to 512 at 511 (-512 at -511). The model took the lowest
exponent at which the rounded mantissas fit, which gives 256 at the next
exponent there. The sum encoder's choice, the lowest exponent that fits after
rounding, was already the model's.

The model (commit 51c5d37) now adds the term with its fraction bits, rounds
once and follows the image encoder's exponent and clamp. The regenerated cases
differ only in their store files. The testbench patch ``eco/exact_store.patch``
(commit 614aaaa) compares sum_a, sum_b and the image fields bit for bit, and the
interface specification (Pair record) states the rounding order.

Before and after
----------------

The patched testbench was built with Verilator on the frozen RTL (``-O0``, in
``build/``) and the six runs that read the store were run with the cases before
the model change (``+cases`` on a copy of tests/cases at commit 9f37236) and
after it (tests/cases of commit 51c5d37). Before, the exact comparison failed
in five of the six runs:

::

    FAIL orders: store pair 4 (tones 4 and 252) image differs: got 0x11f94f1e43fcbf2faab57fc6b5a00c33, model 0x11fd501e43fcbf2faab57fc6b5a00c33
    FAIL impair: store pair 18 (tones 18 and 4078) sum_b differs: got 0x076b7518c1fa86a1993d24114103ce11, model 0x076b751901fa86a1993d24114103ce11
    FAIL sizes: 328 store pairs differ in all

After, every pair of every store file matched, for example
``sizes: store compared, 0 pairs differ``.

.. list-table::
   :header-rows: 1

   * - Store file
     - Words
     - Pairs that differ, before
     - Pairs that differ, after
   * - sizes
     - 512
     - 328
     - 0
   * - impair
     - 1,024
     - 327
     - 0
   * - ltf2x
     - 1,024
     - 174
     - 0
   * - ltf2x20
     - 64
     - 53
     - 0
   * - dead_tone
     - 64
     - 50
     - 0
   * - dead_pilot
     - 64
     - 46
     - 0
   * - orders
     - 64
     - 19
     - 0
   * - dead_ltf2x
     - 64
     - 3
     - 0
   * - overflow, peak, phasor
     - 1,152
     - 0
     - 0

The fields that the model change moved were counted by comparing the store
files before and after it. As the after run matched the RTL on every field,
these are also the model's former distances from the hardware. Of 8,064 pairs,
255 sum fields and 770 image fields differ, in 871 of 4,032 words. The
distance is in steps of the larger of the two exponents:

.. list-table::
   :header-rows: 1

   * - Field
     - Half a step
     - 1 step
     - 2 steps
     - 3 steps
     - 4 steps
   * - sum
     - 1
     - 239
     - 15
     - 0
     - 0
   * - image
     - 2
     - 647
     - 116
     - 2
     - 3

So the former comparison needed more than one LSB. A half step is a field
whose exponent moved by one.

The ECO's bench on its patched RTL, with eco/cases regenerated and the exact
comparison (commit 49b5ec9, ``make eco-rtl && signoff run
signoff/potomac-eco.toml -j 4 --only design,bench``), passed, with 0 pairs
differing in every store file, dead_ltf2x's ECO store among them:

::

    orders: dead_ltf2x: store compared, 0 pairs differ
    sizes: sizes: store compared, 0 pairs differ
    PASS  bench        16 of 16 items passed, 90 s

Release 1.0.1's configuration, which runs the frozen testbench with its
tolerances on the regenerated tests/cases, passed the groups that CI runs at
commit 49b5ec9 (``signoff run signoff/potomac.toml -j 4 --only
lock,design,bench,coverage,mutants``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  mutants      2 of 2 items passed, 653 s

Coverage stays at 98.6% of lines and 96.7% of branches, and the default mutant
draw at 28 of 30 and 17 of 20, with the survivors 13, 19, 93, 102 and 110 as
before.

Not checked
-----------

- The flatness fields keep 3% plus one step. No flatness field moved with this
  change, and they were not tried exactly.
- Release 1.0.1's frozen testbench keeps its tolerances, and the gate-level
  bench was not run with the exact comparison.
