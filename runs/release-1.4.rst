Release 1.4
===========

Release 1.4 makes summary word 3 the exact error sum and is laid out anew from
the patched copy in ``build/exact``. Its configuration is
``signoff/potomac-exact.toml``. The runs below are listed in order, the
bench first.

Bench of the exact error sum
----------------------------

Release 1.3 clips each data symbol's error sum at 2^40 - 1 in the per-tone
unit and keeps 46 bits of the pass's total in the summary. The case error_sum
(80 MHz QPSK, the LTF 5.1 dB down, EQ_GAIN 0x7fff, one data window measured 24
times) puts every symbol at 0x310122569D4 (2^41.61) and word 3 at
0x4981B381EBE0 (2^46.20) in the model.

``make exact-bench-old-rtl`` on commit 62034e8 runs the run error_sum of
release 1.4's testbench on release 1.3's RTL. It fails on word 3 alone, which
reads 24 x (2^40 - 1) cut to 46 bits::

    exact_old_rtl:   error_sum packet 0: summary word 3 is 0x000017ffffffffe8, model 0x00004981b381ebe0 (exact)
    exact_old_rtl:   error_sum: word 3 is 0x000017ffffffffe8, not the exact error sum 0x00004981b381ebe0 (difference -54433132178424)
    exact_old_rtl: error_sum on release 1.3's RTL: BENCH FAIL: 2 failures in run error_sum, on word 3 alone
    exact_old_rtl: PASS

The store and every other summary word matched. On the patched RTL the same run
passed with the whole summary (but the cycle count) and the store compared
exactly, and so did the run flat_floor+error_sum and all twelve runs of the
configuration (sign-off ``--only design,bench``, 16 of 16). The judging step
was seen to stop on two bad inputs: the passing log of the patched RTL
("BENCH PASS, expected a failure on word 3") and a log whose first failure
names word 5 ("fails on more than word 3").

First layout and whole run
--------------------------

The first layout placed the spare cells before the clock tree
(``spares_at_placement``), since no later stage of the release's flow adds
them. Synthesis gave 58,735 cells with 10,903 registers, 12 more than release
1.3 (the wider error sums), and the stages read as follows (flow timing,
ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - Detailed placement, with 46 spare clusters (1,978 cells)
     - +33.5
     - +0.6
   * - Clock tree and repair
     - +28.5
     - +9.9
   * - Routing, 0 violations, no global-route overflow
     - +37.3
     - +6.8
   * - Sign-off ``slack`` on the routed layout
     - +45.5
     - +7.4

The ECO stage changed no cell. ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8`` on commit 6f97630 ended in **SIGNOFF PASS** with 28 checks in
38 minutes, and every own check passed. ``make views`` then failed on the
project's own bound for the timing model's clock insertion::

    views_check: outside the bounds: SS func clk insertion: model 247.6 ps after 19.0 ps at the pin, layout mean arrival 260.4 ps
    views_check: outside the bounds: SS shift clk insertion: model 247.6 ps after 19.0 ps at the pin, layout mean arrival 260.4 ps
    views_check: FAIL: 2 comparisons lie outside the bounds

The model's clock tree path spans the earliest to the latest sink, and its
middle lay 6.2 ps after the mean arrival over the flops (bound 5 ps). The
clock tree check gave 294.6 ps insertion and 57.2 ps skew at SS, against 285.0
and 33.5 ps on release 1.3. The flops themselves lay close together (1% to 99%
of them from 262.6 to 276.8 ps late arrival at SS), and the ends of the tree
were SRAM pins: the lower store SRAMs' clocks at 294.6 and 288.2 ps, and
capture bank 3's at 237.4 ps. Each lower store SRAM's leaf buffer hung from a
BUFx4 of the tree builder that took 48 ps from its parent, 52 um up the
store channel, and two flops of the same cluster
(``tone_store.read_bank_delayed``) came last among the flops, at 290.0 ps,
through another BUFx4 behind it.

Three changes were tried on this netlist before the fix, each through routing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Tree builder skew limit 30 ps, then 20 ps (40 ps released)
     - The same clock tree and DEF by hash. The builder's estimate of 32.7 ps
       already passed its limit.
   * - Spares added to the routed layout, as release 1.2 added them, so the
       tree is built without them
     - Tree estimate 26.4 ps instead of 32.7 ps, but 46.6 ps skew at SS on
       the sign-off parasitics (sign-off ``slack``: setup +41.6 ps, hold
       +4.6 ps), with the derotator's flops 13 ps late as a
       group, and the middle of the tree about 5.3 ps after the mean
       arrival. Not taken.
   * - Each tree buffer ahead of a store SRAM leaf one size up, timed on the
       sign-off parasitics without routing again
     - Latest SRAM pin 282.2 ps, latest sink a flop at 285.0 ps, earliest
       sink 237.4 ps, middle about 1 ps from the mean. Taken.

The ECO stage now does the last where the release's settings ask for it
(``eco_sram_clock_balance``): while the latest SRAM clock pin arrives after the
latest flop at SS, the tree buffer that drives its leaf takes the next size of
the tree's cells. On the rebuilt layout it took four steps::

    ECO: latest flop clock 304.6 ps, latest SRAM clock 309.4 ps at tone_store.store_sram_2.ram/clk
    ECO: clkbuf_leaf_1_clock_east7014 BUFx4_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL
    ...
    ECO: latest flop clock 299.3 ps, latest SRAM clock 296.4 ps at tone_store.store_sram_2.ram/clk
    ECO: 4 cells new, resized or moved
    ECO: 5 nets to route again

(The stage's figures include the 5% derate.) The detailed router left 0
violations on the five nets.

Second whole run
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on commit b57a35a
rebuilt every stage from the floorplan (the settings file is in every stage's
key) with the same results up to the ECO stage, which took the four steps
above. It ended in **SIGNOFF PASS** with 28 checks in 40 minutes (frozen,
antenna, rebuilt, levels, faults and record not applicable, the last because
the run wrote the record), and every own check passed. Its 17 figures stand
under ``potomac-exact`` in ``runs/signoff.csv``. ``make views`` then passed,
with the model's clock insertion 1.1 ps from the mean arrival at SS, and
``make handoff-docs`` wrote the generated tables. From the sign-off report::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS potomac-exact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and from the views check::

    Mode   Corner    Min arc  Max arc    Mean    Pin     Sum  Layout  Difference
    func   SS          220.2    264.9   242.5   19.0   261.6   260.4         1.1
    views_check: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release run)
     - First run
     - Second run
   * - Setup, func, SS and FF
     - +31.1 ps, +298.6 ps
     - +45.5 ps, +294.3 ps
     - +45.5 ps, +294.5 ps
   * - Setup, shift, SS
     - +4.53 ns
     - +4.44 ns
     - +4.44 ns
   * - Hold, func and shift, FF and SS
     - +12.2 ps, +35.7 ps
     - +7.4 ps, +28.0 ps
     - +7.4 ps, +28.0 ps
   * - ``clk`` insertion and skew, SS (own check)
     - 285.0 ps, 33.5 ps
     - 294.6 ps, 57.2 ps
     - 284.4 ps, 47.0 ps
   * - Model's insertion against the mean arrival, SS
     - +1.4 ps
     - +6.2 ps (fails)
     - +1.1 ps
   * - SRAM clock pin slew, TT
     - 25.9 ps
     - 30.0 ps
     - 30.0 ps
   * - Synthesized cells, registers
     - 59,171, 10,891
     - 58,721, 10,903
     - 58,721, 10,903
   * - Placed cells, SLVT share
     - 68,798, 0.73%
     - 68,867, 0.77%
     - 68,867, 0.77%
   * - Power, TT
     - 151.07 mW
     - 151.17 mW
     - 151.18 mW
   * - IR drop, worse rail; at 1.25 times
     - 1.58%; 1.97%
     - 1.67%; 2.09%
     - 1.67%; 2.09%
   * - Wire length
     - 687,670 um
     - 686,562 um
     - 686,561 um
   * - Coverage, mutants
     - 98.6%, 96.7%; 93.3%, 85%
     - 98.6%, 96.8%; 93.3%, 85%
     - 98.6%, 96.8%; 93.3%, 85%

The models read from -6.5 ps (``cap_*`` inputs hold at SS) to +0.5 ps
(``ahb_*`` outputs hold at FF) against sign-off. The hold margin fell from
+12.2 to +7.4 ps on a path into a scan input, which the ECO stage's hold margin
of 2 ps left alone; it was not traced further. The release's pins moved: the
floorplan places them from the netlist, and 120 of the 235 signal pins stand
elsewhere than on release 1.3's layout (the floorplans of the frozen RTL and of
the patched copy compared).

DRC draws
---------

``signoff run signoff/potomac-exact.toml --only drc --seed N -j 5`` with seeds
2 and 3, each with its own output folder, on the layout of the recorded run
passed, with 147,809 and 146,134 markers in the 16 rules that stock blocks
break too and none beyond them. The windows of the three draws were not
counted.

Release run
-----------

A clean clone of the release commit 5171288, with ``build/`` linked to a new,
empty folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``. It
rebuilt every stage and ended in **SIGNOFF PASS** with 29 checks, record 19 of
19 among them (frozen, antenna, rebuilt, levels and faults not applicable), in
about 50 minutes with the layout, and every own check passed. The final DEF,
netlist and GDS equal the recorded run's by hash (``bb8dbe99``, ``3587841c``,
``a2697829``). ``make views`` and ``make handoff-docs`` then passed on the
same clone and left ``git status`` clean.

On the same clone ``make b2-eco`` rebuilt the two-butterfly derivative's final
DEF, GDS and netlist with their release hashes (``e9b2463a``, ``b7396fd8``,
``69b83943``), so the ECO stage's new step, which the derivative's settings
leave off, changes nothing there. CI (``.ci/run`` on a clean clone of 8b0e861)
passed 15 of 15 steps in 958 s.
