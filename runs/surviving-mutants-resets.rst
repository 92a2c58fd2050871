Surviving mutants of six draws and reset sweeps
===============================================

The sign-off's mutant check was run on the default draw and on seeds 1 to 5
with the tests of commit 8b65aa8
(``signoff run signoff/potomac.toml -j 2 --only mutants [--seed N]``). Seed 1
missed the bar for all logic, and every draw left survivors. Each survivor was
read against the RTL and the specification, and then given a test or a reason
in the specification's section "Mutants that no test can show". The two reset
cases that the earlier record left as known weaknesses were written as well.

Survivors
---------

Most survivors of the default draw and of seeds 2 to 5 were already answered
in the specification. The new ones, all of seed 1 but one, are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Answer
   * - 6 (seed 1), ``sequencer.cordic.u[1]`` inverted in ``u + v_step``
     - The phasor case. Its phasors sit next to a rounding tie, and the sizes
       run compares its summary to the bit.
   * - 103 (seed 1, control), ``~main_pilot[14]`` stuck at 1 in
       ``tone.merge_main``
     - The phasor case. A pilot on the upper tone of an odd pair makes the
       pilot pre-sweep request a store write, which moves every later write
       by one word.
   * - 90 (seed 5, control), ``sequencer.cordic.scaled_gain[0]`` stuck at 0
     - The phasor case, which the earlier record listed as a known weakness.
   * - 17 (seed 1), bit 0 of a stage of ``tone.sum_encoder``'s leading-bit
       search
     - No test: the stage is one for bits 8 to 15 (a 4-bit multiplexer after
       Yosys's width reduction), so the result stays at 15 or less.
   * - 28 (seed 1), reset value of ``regs.fabric_sync.q`` bit 1
     - No test: only the wait states after overlapping resets change.
   * - 26, 90, 94 and 108 (seed 1)
     - No test, the same reasons as survivors of other draws, whose entries
       now name them too.
   * - 20 (seed 1), ``tone.reciprocal.rounded_top_i[3]`` stuck at 1
     - None on this commit. It moves some coefficients by one LSB, inside the
       store comparison's allowance.
   * - 113 (seed 3, control), the core reset lost from ``tone.store_write``
     - The core reset sweep, which it still passes (see below).

The phasor case is one 20 MHz packet whose windows each hold one impulse, so
every spectrum is flat and exact and the model predicts every summary word
but the cycle count, and every store word, to the bit. Each of its eight data
symbols has a phase that puts the real part of its phasor within 6/256 LSB of
a rounding tie, and its eight pilots sit on odd tones of both halves. The
estimate is 240 on every tone, because the model rounds 1/256 to 1024 x 2^-18
where the hardware gives 2047 x 2^-19, while the two agree on every other
estimate from 180 to 419.

Reset sweeps
------------

The reset_core run now ends with a sweep over the 64 store writes of a
256-point LTF sweep. Two LTF-only impulse packets give estimates of 160 and
240, and the roles of each word carry four bits of its index, so lane 4 of a
word shows which packet wrote it last and that no other word's record landed
there. The probe packet gets a core reset a chosen number of cycles after its
end beat, and the testbench checks the registers, ``cap_ready``, ``res_valid``, the result
stream and the words written, which must be a prefix that grows by at most
one word a cycle. It then measures the other packet and compares its summary
word for word with the one it derives. A coarse search and a search by halves
find the first write, and the reset then moves one cycle at a time::

    reset_core: core reset sweep: first store write seen with the reset 1404 cycles after the end beat
    reset_core: core reset sweep: 273 resets, one a cycle from 1403 to 1656 cycles after the end beat

The reset_fabric run now ends with a store read cut off by a fabric reset of
one and then of two cycles at every cycle of its data phase, and the transfer
in the first cycle after ``hresetn`` rises writes or reads another lane of
the same word. It then repeats the cut-off reads while a silent packet of 47
symbols with 32 pilots is measured, where the per-tone unit holds up some
store reads::

    reset_fabric: fabric reset sweep: 22 resets over a data phase of 10 cycles, 18 reads cut off
    reset_fabric: fabric reset sweep: 1154 resets while measuring

Seen to fail
------------

Each change below was made by hand to a copy of the RTL, and the bench was
built and run on it. The first lines of each failure follow.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Change
     - Run
     - First failing line
   * - ``u + v_step`` with bit 1 of ``u`` inverted
     - sizes
     - ``phasor: summary word 3 is 0x000000000cd3e602, model exactly 0x000000000cbce49a``
   * - ``merge_main`` without ``~main_pilot[14]``
     - sizes
     - ``phasor packet 0: summary word 4 is 0x000005f3000000ff, model 0x000007b8000000ff (exact)``
   * - ``scaled_gain[0]`` stuck at 0
     - sizes
     - ``phasor: summary word 3 is 0x000000000ce38fe6, model exactly 0x000000000cbce49a``
   * - Core reset lost from the per-tone unit's ``ltf_valid``
     - reset_core
     - ``core reset sweep: 0 words written with the reset 1419 cycles after the end beat, 4 a cycle earlier``
   * - Core no longer clears ``ack_toggle`` on a fabric reset
     - reset_fabric
     - ``register 0x80ac fabric reset of width 1, 0 cycles into a store read reads 0x00000000, expected 0x550f0533``

The reset_core and reset_fabric runs of commit 8b65aa8 pass on the last two
changes. On the real RTL every run passes.

The core reset lost from ``tone.store_write`` passes the sweep. It lets the
write requested in the cycle in which the reset takes effect finish, so the
first word is seen written with the reset 1,403 cycles after the end beat
instead of 1,404, and the count then grows as before. The interface fixes
neither the sweep's timing nor the cycle at which a reset stops its writes,
so no check can require 1,404. Two more hand-made changes on the fabric side
passed as well: the core not marking a cut-off access as abandoned, and the
slave not waiting for alignment after a fabric reset. From the RTL, each can
show only when the core finishes the cut-off access after the fabric reset
flag has been acknowledged, about ten core cycles after the reset, so the
store read must be held up by the per-tone unit for that long. The pilot
pre-sweep holds a read for up to 32 cycles, but none of the 1,154 reads while
measuring met one at the right moment.

Draws
-----

Every draw ran first on the tests of commit 8b65aa8. Seeds 1, 3 and 5, whose
survivors had new tests, were run again on the tests of commit a275600. The
default draw and seeds 2 and 4 were not run again, since none of their
survivors gained a test.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - Control, before
     - All, after
     - Control, after
     - Survivors left
   * - Default
     - 27 of 30
     - 17 of 20
     -
     -
     - 5 (reciprocal, allowance), 13, 19, 93, 102, 110 (no test)
   * - Seed 1
     - 25 of 30 (83.3%), fail
     - 16 of 20
     - 26 of 30 (86.7%), pass
     - 17 of 20
     - 20 (reciprocal, allowance), 17, 26, 28, 90, 94, 108 (no test)
   * - Seed 2
     - 28 of 30
     - 19 of 20
     -
     -
     - 17, 21, 101 (no test)
   * - Seed 3
     - 26 of 30 (86.7%)
     - 17 of 20
     - 26 of 30 (86.7%)
     - 17 of 20
     - 11 (reciprocal, allowance), 113 (passes the sweep), 15, 17, 28, 100, 104 (no test)
   * - Seed 4
     - 28 of 30
     - 18 of 20
     -
     -
     - 12, 24, 105, 113 (no test)
   * - Seed 5
     - 30 of 30
     - 18 of 20
     - 30 of 30
     - 19 of 20
     - 95 (no test)

The rerun of seed 1 reports the two new catches in the sizes run::

    6,all,caught,test=sizes,"rtl/sequencer_cordic.v:229: sequencer.cordic.u[1] inverted in 'u + v_step', ..."
    103,control,caught,test=sizes,"rtl/tone.v:822: '~main_pilot[14]' stuck at 1 in 'main_valid[14] & ~main_pilot[14]', ..."

and the rerun of seed 5 one more::

    90,control,caught,test=sizes,"rtl/sequencer_cordic.v:182: sequencer.cordic.scaled_gain[0] stuck at 0 ..."

Bench time
----------

The testbench was built with Verilator from the RTL (``--binary --timing``,
``-j 2``) at commit 8b65aa8 and at commit a275600, and its eleven runs were
timed one after another on one thread.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Simulated after (us)
     - Wall before (s)
     - Wall after (s)
   * - sizes
     - 302
     - 344
     - 0.79
     - 0.94
   * - reset_core
     - 66
     - 1,188
     - 0.18
     - 3.36
   * - reset_fabric
     - 52
     - 151
     - 0.17
     - 0.43
   * - All eleven runs
     - 3,153
     - 4,417
     - 8.5
     - 12.3

The other eight runs simulate the same time as before. The sign-off's mutant
check took 712 s for seed 1, 768 s for seed 3 and 487 s for seed 5 at ``-j 2``
after the change, against 789 s, 745 s and 498 s before.

Not checked
-----------

- The core reset lost from ``tone.store_write`` (mutant 113 of seed 3) still
  survives, for the reason above.
- ``tone.reciprocal.rounded_top_i[3]`` stuck at 1 (seed 1) and the slope table
  entry (seed 3) move coefficients by one or two LSBs, inside the store
  comparison's allowance of one LSB and 2%, and have no test on this commit.
- The fabric reset sweep while measuring did not catch the two hand-made
  fabric-side changes named above, and no test makes a store read wait long
  enough for them.
- The default draw and seeds 2 and 4 were not run again.
