Flatness floor bench
====================

Release 1.3 lifts the flat field and the summary term of a populated tone
whose estimate is small but not 0 from 0 to 1. Release 1.2's bench could not
see most of that change. It compared flat within 3% plus one mantissa step,
which passes 1 against 0, and word 10 within 3% or 0.3 dB plus 2^10. Only
word 9's smallest flatness, compared within 3%, would fail, and only on a
packet without a dead tone. No case aimed at the 22.6 and 11.3 LSB thresholds.

Cases
-----

``python3 model/make_cases.py --metal`` writes ``eco/floor_cases/``, release
1.2's cases with the floor and four floor cases. Each floor case fades its
aimed tones to the aimed estimates and then steers the LTF. It moves single
LTF samples, I or Q, by one or four derotator steps, picking among the nudges
that a linear view of the FFT expects to help most, and keeps a nudge only when
the model's estimates move no further from their aims. The random nudges of
small_estimates needed 13,173 trials (27 s) for floor_ltf2x, and the steered
ones need 453.

.. list-table::
   :header-rows: 1

   * - Case
     - N, LTF
     - Trials, values moved
     - EVM
     - Word 9 (largest, smallest) and word 10, release 1.2 then 1.3
   * - floor_ltf2x
     - 256, 2x
     - 453, 52
     - -14.3 dB
     - 0x000a8cda, 0 and 121,449,318, then 0x000a8cda, 0 and 121,449,325
   * - floor_ltf1x
     - 256, 1x
     - 20, 15
     - -39.0 dB
     - 0x000545f8, 0 and 66,119,960, then the same with 66,119,964
   * - floor_4096
     - 4096, 2x
     - 108, 79
     - -26.5 dB
     - 0x000a5841, 0 and 2,155,113,347, then the same with 2,155,113,354
   * - floor_weak
     - 256, 1x
     - 293, 168
     - -7.0 dB
     - 0, 0 and 0, then 1, 1 and 16

The generator refuses a floor case unless the models of release 1.2 and 1.3
show every aimed condition. With the floor taken out of release 1.3's model it
refused every floor case, and with the conditions of floor_4096 changed
(tone 600 as between 11.3 and 22.6 LSB, tone -895 as interpolated to 0.5 LSB)
it refused that case:

::

    FAIL floor_ltf2x: tone 56 (under 11.3 LSB) is not a weak estimate lifted to flat 1 (2H 10-8j, flat 0 then 0, summary term 0 then 0); ...
    floor_4096: tone 600 (between 11.3 and 22.6 LSB) does not show condition mid (2H 14+10j, flat 0 then 1, summary term 0 then 1); tone -895 (odd tone interpolated to 0.5 LSB) is not a weak estimate lifted to flat 1 (2H 0, flat 0 then 0, summary term 0 then 0)

The bench
---------

``eco/flat_floor_bench.patch`` compares flat and words 9 and 10 exactly in
every case. Run on the fix's RTL with a first version of ``--metal``, impair
failed on five flat fields, each one mantissa step apart:

::

    impair: store pair 378 (tones 378 and 3718) flat_b differs: got 0x08ac4b0a02e9e6a2991565d15610eb31, model 0x08ac4b0a02e9eaa2991565d15610eb31

The model rounded abs(2H)^2 to an integer of 2^12 before it encoded the
field, where the block rounds once (code 0x279 against 0x27a here). Release
1.3's model now rounds once, and impair's store file changes in those five
tones alone. ``--check`` and ``--eco --check`` still pass byte for byte.

The patch also checks, in every store read, that a populated tone reads flat 0
exactly where its coefficient is 0 and that a null tone reads 0. This rule
needs no model, and it held on every store of ``eco/floor_cases``. Sign-off
allows twelve bench runs and release 1.2 had twelve, so a run can now name
several tests joined by ``+``, and ahb and malformed share one run. The new run
flat_floor runs the four floor cases with the whole summary (but the cycle
count of word 2) and store compared exactly.

``make metal-bench`` passed at commit 8bbae4f and again at 09f8fb7, which
changes only the wording of the flat rule's messages. CI's command for the fix
(``make metal-rtl && signoff run signoff/potomac-metal.toml -j 4 --only
lock,design,bench --out build/signoff-ci-metal``) passed at 09f8fb7 as well:

::

    flat_floor: floor cases: flat rule held on 4864 tones, 0 differ
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 83 s

The twelve runs took 14.9 s together (flat_floor 0.9 s), against the 40 s that
sign-off allows, and the design's bench budget is 14 s.

Release 1.2's expectations on the fix
-------------------------------------

``make metal-bench-old-cases`` runs the fix's orders run, which ends with
small_estimates, once on ``eco/cases`` and once on ``eco/floor_cases``. At
09f8fb7 it gave:

::

    metal_old_cases: orders with eco/floor_cases: BENCH PASS
    metal_old_cases:   orders packet 6: summary word 9 is 0x000c75c000000001, model 0x000c75c000000000 (exact)
    metal_old_cases:   orders: 62 store pairs differ in all
    metal_old_cases:   small_estimates packet 0: summary word 10 is 0x0000000007b97b73, model 0x0000000007b97b6d (exact)
    metal_old_cases:   small_estimates: store pair 55 (tones 55 and 201) flat_b differs: got 0x0000003a800007250a7ff000dfb4d331, model 0x0000003a800003250a7ff000dfb4d331
    metal_old_cases: orders with eco/cases: BENCH FAIL: 18 failures in run orders; on the floored fields alone, in orders (flat and word), small_estimates (flat and word)
    metal_old_cases: PASS

Its judging step failed on three bad inputs, made from copies of the two logs:
the logs swapped, the old cases' log missing, and one failure line changed to
a coefficient field.

::

    metal_old_cases: FAIL orders with eco/floor_cases: BENCH FAIL: 18 failures in run orders
    metal_old_cases: FAIL no log of the old cases' run in build/old_cases_bad/missing
    metal_old_cases: FAIL orders with eco/cases fails on more than the floored fields: orders: store pair 61 (tones 61 and 195) coef_a differs: x

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - RTL and cases
     - Bench
     - Result
   * - Release 1.2, ``eco/cases``
     - Release 1.2's
     - 12 of 12 runs (release 1.2's sign-off runs)
   * - The fix, ``eco/cases``
     - The fix's, orders run
     - 18 failures, all on flat and words 9 and 10
   * - The fix, ``eco/floor_cases``
     - The fix's
     - 12 of 12 runs
   * - Release 1.2, ``eco/floor_cases``
     - The fix's, flat_floor run
     - 43 failures, the flat rule among them
       (``floor_ltf2x: tone 2, role 0xb, reads flat 0x000 with a nonzero
       coefficient``)

Coverage and mutants
--------------------

``signoff run signoff/potomac-metal.toml -j 4 --only coverage,mutants --out
build/signoff/metal-mutants`` at commit 8bbae4f passed in 524 s:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - The fix
     - Bar
   * - Lines
     - 98.6%
     - 98.582% (2,503 of 2,539)
     - 90%
   * - Branches
     - 96.7%
     - 96.703% (1,408 of 1,456)
     - 90%
   * - Mutants, all
     - 93.3% (28 of 30)
     - 93.333% (28 of 30, 2 proved equivalent)
     - 85%
   * - Mutants, control
     - 85% (17 of 20)
     - 85% (17 of 20, 1 set aside)
     - 70%

The survivors are 13, 19, 93, 102 and 110, the mutants that no test can show
(specification, Mutants that no test can show). The default draw holds no
mutant in the floor's lines, and every line and branch of the floor is
covered.

Because no drawn mutant reaches the floor, three changes were made by hand in
copies of the fix's RTL under ``build/scratch/`` and run with the fix's bench
(flat_floor and orders, on ``eco/floor_cases``). Each fails both runs.

.. list-table::
   :header-rows: 1

   * - Change in tone
     - flat_floor
     - orders
   * - Store floor left out (``flat_code[12] <= flat_code[11]``)
     - 38 failures, the flat rule and flat fields
     - 23 failures
   * - Store floor without the zero flag, so null and dead tones read 1
     - 43 failures, first ``floor_ltf2x: tone 0, role 0x0, reads flat 0x001
       with a zero coefficient``
     - 56 failures
   * - Summary floor left out (``flat_floored_4`` is ``flat_value_4``)
     - 5 failures, first ``floor_ltf2x packet 0: summary word 10 is
       0x00000000073d2b66, model 0x00000000073d2b6d (exact)``
     - 3 failures, first ``orders packet 6: summary word 9 is
       0x000c75c000000000, model 0x000c75c000000001 (exact)``

A quicker attempt that forced the floor's nets from a wrapper around the bench
gave the same failures for every forced change, including a null tone at flat
1 where the floor was forced off, so its results were discarded.

Not checked
-----------

- The bench on the synthesized and final netlists (gatesim) was not run.
- The fix's bench on release 1.2's RTL, and the hand-made changes above, ran
  in Verilator builds of the bench outside sign-off.
- Coverage and mutants ran at 8bbae4f, before the change of message wording,
  and were not repeated.
- ``.ci/run`` was not run as a whole. Its two new steps were run alone.
- No hand-made change of the largest and smallest compares or of the sum
  alone was run. floor_weak (1, 1 and 16) and the exact comparison of words 9
  and 10 in every case are expected to catch them, but this was not shown.
