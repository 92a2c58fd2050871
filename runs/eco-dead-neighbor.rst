Dead-neighbor ECO in RTL simulation
===================================

After a 2x LTF the interpolation of release 1.0.1 decides from the roles alone
whether an even neighbor is usable. An odd tone next to a dead even tone
(estimate exactly 0) therefore averages that 0 in, and its estimate is halved.
The interface specification (Dead tones) gives this behavior as built. Release
1.0.1 is frozen, so the change that skips a dead neighbor is a functional ECO.

Fix
---

The frozen RTL and testbench are not edited. ``make eco-rtl`` copies them to
``build/eco/`` and applies two patches from ``eco/``. The RTL patch adds one
term to each usable flag in tone_interpolate, so that an even neighbor counts
only when one of its parts is not 0:

::

    wire lower_usable = lower_role[0] & ~own_role[3] & (|{lower_i, lower_q});
    wire upper_usable = upper_role[0] & ~upper_role[3] & (|{upper_i, upper_q});

The testbench patch reads the case folder from ``+cases``, with ``tests/cases``
as before by default. The model has the same rule behind ``--eco``, which
writes every case into ``eco/cases/``. Only the store and summary files of
dead_ltf2x differ from ``tests/cases/``, and ``python3 model/make_cases.py
--check`` still passes on the released cases (75 passed, 0 failed). The stage
was seen to stop on a patch whose hunk needed an offset of 4 lines and on one
whose context no longer matched.

The new configuration ``signoff/potomac-eco.toml`` includes the same locked
limits and reads ``eco/design.json``, which names the patched copy and runs
every bench entry with ``+cases=eco/cases``. On the frozen RTL, the patched
testbench with the ECO cases fails in the orders run:

::

    FAIL dead_ltf2x packet 0: summary word 3 is 0x000000000196c186, model 0x0000000000040f9b (3% or 0.3 dB plus 2^10)
    FAIL dead_ltf2x: store pair 17 (tones 17 and 239) coef_b differs: got 0x01b709aa800a87239acdab69bf6c6a13, model 0x01b70901000c8723aacdab69bf6c6a13
    FAIL dead_ltf2x: store pair 19 (tones 19 and 237) coef_b differs: got 0x0dd447ae800a87239acfab4ebebc7a13, model 0x0dd44701800c8723aacfab4ebebc7a13

These are the lines that the scratch change of the model gave before (Dead even
tone next to interpolated odd tones), so the committed ECO model agrees with
it.

Results
-------

The three bench rows ran side by side at commit 9cae623 with ``signoff run
CONFIG -j 2 --only bench``. The frozen RTL with the ECO cases used a scratch
configuration in ``build/`` that differs from ``signoff/potomac-eco.toml`` only
in its RTL files. The simulation time is the sum of the eleven runs' wall times
in their logs, and the rest of the total is the simulator's build.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases
     - Bench
     - Total
     - Simulation
   * - Frozen
     - ``tests/cases``
     - 15 of 15
     - 62 s
     - 13.1 s
   * - Frozen
     - ``eco/cases``
     - 14 of 15, orders fails on dead_ltf2x
     - 60 s
     - 13.1 s
   * - Patched
     - ``eco/cases``
     - 15 of 15
     - 61 s
     - 12.9 s

``make eco-bench`` (design and bench, ``-j 4``) passed both checks on the same
files, with the bench at 55 s.

.. list-table::
   :header-rows: 1

   * - dead_ltf2x in the model
     - Release 1.0.1
     - ECO
   * - Flat code of tones 237 and 239
     - 673
     - 801
   * - coef_exp of tones 237 and 239
     - 9
     - 10
   * - Summary word 3
     - 0x196c186
     - 0x40f9b
   * - EVM
     - -22.9 dB
     - -42.9 dB

Not done
--------

The ECO exists in RTL simulation only. Coverage, mutants, gate-level
simulation and equivalence were not run on the patched copy, and the ECO's
configuration has no [frozen] table, no targets of its own and no file views,
so it can run ``design`` and ``bench`` alone. ``make signoff`` does not run it,
and the layout of release 1.0.1 does not contain the change.
