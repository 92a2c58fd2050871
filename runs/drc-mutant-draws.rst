Other draws of mutants and DRC windows
======================================

The sign-off command draws 30 mutants of all logic and 20 of control logic, and
216 of the 1,080 DRC windows of 10 um, from its default draw. Four other draws
(``--seed`` 2 to 5) were run on the frozen RTL and on the final layout, each
with its own ``--out``. The mutants do not read the layout, so they ran on the
RTL of the clock-gating merge (commit c486302) as soon as it was frozen, and
again after the new tests. The DRC windows ran on the final layout of commit
64e505a (``signoff run signoff/potomac.toml -j 3 --only drc --seed N``). The
closure build of commit 5d3c5f3 rebuilt the same layout: the same ``11_eco``
DEF by hash, and a GDS that differs only in the date fields of its records.

Mutants
-------

Each draw's survivors were read, and each was either given a test that fails
on it or shown to change no port, register or store word.

.. list-table::
   :header-rows: 1

   * - Draw
     - First run, all and control (commit c486302)
     - After the new tests, on the branch of each half
   * - Seed 2
     - 26 of 30, 17 of 20, pass
     - 27 of 30, 18 of 20, pass
   * - Seed 3
     - 24 of 30 (80%), 17 of 20, fail
     - 25 of 30 (83.3%), 17 of 20, fail
   * - Seed 4
     - 25 of 30 (83.3%), 17 of 20, fail
     - 28 of 30, 18 of 20, pass
   * - Seed 5
     - 30 of 30, 18 of 20, pass
     - 30 of 30, 18 of 20, pass

The figures after the tests come from two reruns, one on each branch that held
half of the new tests (commits 31c79a0, e656b99 and 83b1562), each draw's best.
The merged tests of commit 5d3c5f3 were not rerun on these draws, and can only
catch as many or more. The new tests are four cases and one check:

- ``orders`` sends one 20 MHz packet at each QAM order with EQ_GAIN raised, so
  that outer points fall beyond the outer decision ring, with seven pilots, and
  a weak second user whose coefficients need a negative exponent. It kills the
  slicer survivors of seeds 2, 3 and 4, ``tone.qam`` and ``tone.late_word`` in
  control logic, and the reciprocal's ``lift`` survivor of seed 4.
- ``peak`` is a real constant whose DC sum rounds up past the store sum's top
  exponent and must read as saturated (``tone.sum_encoder`` survivor of seed 4).
- ``weak_ltf`` scales the LTF down so that the pilot sums reach 2^22, where the
  CORDIC's alignment shift changes (seed 3).
- ``scale_edge`` puts an FFT stage's peak exactly on the half-scale threshold
  (the butterfly's peak survivor of seed 2).
- The testbench reads LAST_OFFSET while the converge packet is measured (the
  sequencer's ``last_offset`` survivor of seed 2).

Each test was seen to fail on a copy of the RTL with the mutation made by hand,
for example::

    FAIL scale_edge packet 0: summary word 2 is 0x0000000007000000, model 0x0000000008000000
    FAIL register 0x005c (converge, while measured) reads 0x0007fcb9, expected 0x00083127
    peak: store pair 0 sum_a differs: got ...0200..., model ...3ff0...

Thirteen survivors change no port, register or store word, and the
specification's section "Mutants that no test can show" gives the reason for
each. Among them are a clock gate's enable stuck at 1 and a clock inverted at a
gate, which change power or the half cycle in which a register loads, and the
loss of the fabric reset's early copy, where the interface allows a write cut
off by a fabric reset to be performed once or not at all.

On the merged tests of commit 5d3c5f3, seed 3 was run again and passes, 26 of
30 (86.7%) and 17 of 20::

    PASS  mutants      2 of 2 items passed, 586 s
        note: survivor 11 (all): rtl/tone_reciprocal.v:129: bit 7 of a constant inverted in 'slope_table[interval]', ...
        note: survivor 15 (all): rtl/derotator.v:145: derotator.remaining[1] inverted ...
        note: survivor 17 (all): rtl/summary.v:132: summary.dc_high[10] stuck at 0 ...
        note: survivor 28 (all): rtl/clock_gate.v:10: ... inverted at pin CLK of tone_store.bus_gate.icg

Three of its survivors change no port (``derotator.remaining[1]``,
``summary.dc_high[10]`` and the inverted clock at ``tone_store.bus_gate``). The
fourth, an entry of the reciprocal's slope table, moves a coefficient by at most
two LSBs, inside the store comparison's allowance, and is a known weakness of
the testbench, as is the core reset lost from ``tone.store_write`` in control
logic, which shows only if a reset lands on one exact cycle of a sweep. The
tests needed to catch those two are not written.

A run with ``--seed 1``, which is not the default draw, gave 24 of 30 on one
branch and 25 of 30 (83.3%) on the merged tests of commit 5d3c5f3, under the 85%
bar. Its survivors in all logic are ``sequencer.cordic.u[1]`` inverted, a bit of
the store sum encoder's leading-bit search, the reciprocal's
``rounded_top_i[3]`` stuck at 1, the FFT's datapath gate enable stuck at 1 and
a reset value of the fabric reset flag's synchronizer in ``regs``. They were
found after the tests above were written and were not analysed, so this draw
stays a listed miss.

DRC windows
-----------

Every draw passed, with 0 markers beyond the rules that the stock blocks break
too. ``scripts/drc_windows.py`` tells the windows apart by their content and
counts the distinct ones (``$PYTHON_EXE scripts/drc_windows.py`` on the five
drc folders); it fails on a folder with no windows and on a truncated window.
The draws overlap more than independent draws would, so five draws cover two
fifths of the die::

    drc_windows: .../closure/build/signoff/potomac/drc: 216 windows, 216 new, 216 so far
    drc_windows: build/signoff/drc-seed2/drc: 216 windows, 84 new, 300 so far
    drc_windows: build/signoff/drc-seed3/drc: 216 windows, 56 new, 356 so far
    drc_windows: build/signoff/drc-seed4/drc: 216 windows, 45 new, 401 so far
    drc_windows: build/signoff/drc-seed5/drc: 216 windows, 38 new, 439 so far
    drc_windows: 439 distinct of 1080 windows drawn (40.6%)

.. list-table::
   :header-rows: 1

   * - Draw
     - Markers beyond the stock rules
     - Stock markers, not judged
     - Time at -j 3 (s)
   * - Default (closure run, -j 4)
     - 0
     - 142,684
     - 4,837
   * - Seed 2
     - 0
     - 143,579
     - 3,648
   * - Seed 3
     - 0
     - 143,600
     - 3,540
   * - Seed 4
     - 0
     - 145,219
     - 3,672
   * - Seed 5
     - 0
     - 146,173
     - 3,690

Not checked
-----------

641 of the 1,080 windows (59.4%) were in no draw, so they had no rule check
beyond the router's. The SRAMs are black boxes in every window.
