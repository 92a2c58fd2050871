Six draws of mutants on the final tests
=======================================

The default draw and seeds 1 to 5 ran on the tests of commit b9390c1, which
hold the exact coefficient comparison, the dead-tone cases, the phasor case and
the reset sweeps. The RTL is release 1.0's. Each draw ran side by side with the
others, with its own ``--out``::

    signoff run signoff/potomac.toml -j 2 --only mutants [--seed N] --out build/signoff/mutf-N

Every draw passes both bars (85% in all logic, 70% in control logic).

.. list-table::
   :header-rows: 1

   * - Draw
     - All, release 1.0's tests
     - All, final tests
     - Control, final tests
     - Time
     - Survivors on the final tests
   * - Default
     - 27 of 30
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 672 s
     - 13, 19; 93, 102, 110
   * - Seed 1
     - 25 of 30 (83.3%, fail)
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 685 s
     - 17, 26, 28; 90, 94, 108
   * - Seed 2
     - 28 of 30
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 550 s
     - 17, 21; 101
   * - Seed 3
     - 26 of 30
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 765 s
     - 15, 17, 28; 100, 104, 113
   * - Seed 4
     - 28 of 30
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 644 s
     - 12, 24; 105, 113
   * - Seed 5
     - 30 of 30
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 495 s
     - 95

The "release 1.0's tests" column comes from the runs on commit 8b65aa8 (run
records "Other draws of mutants and DRC windows" and "Surviving mutants of six
draws and reset sweeps").

Every survivor was read. Each has an entry in the specification's section
"Mutants that no test can show", which gives the reason why no port, register
or store word shows it, or, for mutant 113 of seed 3 and mutant 24 of seed 4,
why the interface allows both outcomes. The survivors of release 1.0's tests
that gained a test are caught in these runs: the reciprocal's slope-table entry
(seed 3) and ``rounded_top_i[3]`` (seed 1) by the exact coefficient comparison,
``sequencer.cordic.u[1]`` and ``~main_pilot[14]`` (seed 1) by the phasor case.
With ``rounded_top_i[3]`` stuck at 1 made by hand in a copy of the RTL, the
bench fails in the sizes, ltf2x, orders and impair runs, for example::

    sizes: store pair 17 (tones 17 and 2031) coef_a differs: got 0x14d772..., model 0x14db73...

Mutant 113 of seed 3 (the core reset lost from ``tone.store_write``) still
survives the core reset sweep, which resets the core on every cycle of an LTF
sweep's store writes. The first store word is then seen written when the reset
comes one cycle earlier than without the mutant, which the interface allows.
Mutant 113 of seed 4 is another mutant (``SETUP`` read as ``IDLE`` for
``sequencer.tone_ltf_mode``), since each draw numbers its own.
