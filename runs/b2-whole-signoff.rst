Two-butterfly derivative: whole sign-off runs
=============================================

The derivative's routed layout went through two whole runs of
``signoff/potomac_b2.toml`` with the project's own checks
(``make b2-signoff SIGNOFF_CORES=8``). The first ran on the layout of commit
895b057, before the spare cells were designed in. The second ran on the build
of commit c7d73a2, with the spares placed before the clock tree, and with
``SIGNOFF_FLAGS=--record`` it wrote the derivative's rows of
``runs/signoff.csv``.

First run
---------

Every check passed except ``record``, which has nothing to compare with until
the configuration's figures are recorded::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for potomac_b2: run once with --record, and commit it
    SIGNOFF FAIL potomac_b2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed. The layout held no spare cells, which the derivative
must have from the start, so it was rebuilt from placement with them and run
again, with ``--record``.

Second run
----------

::

    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_butterflies=2 bench_symbol_cycles=20695 bench_floor_db=-62.94 synth_cells=64628 die_area_um2=1.0441e+05 ... power_mw=154.01 setup_slack_ns=0.053399 hold_slack_ns=0.008016 ... symbol_cycles_over_plan=1.0105
    SIGNOFF PASS potomac_b2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: signoff/potomac_b2.toml SIGNOFF PASS

The worst setup path runs inside the per-tone unit, from
``tone.main_slot[9][0]`` to ``tone.mirror_second_10[26]`` (+53.4 ps at SS).
The worst hold paths are capture and result inputs, ``cap_q[16]`` to
``capture.port_q[16]`` and ``res_ready`` to ``summary.done`` (+8.0 ps at FF
in both modes), against +12.2 ps on release 1.2's layout. The spares placed
54 clusters, 2,322 spare and tie cells (3.37% of 68,873 logic cells,
252.7 um^2) with no other cell moved, and none of them is on a chain or in the
tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run, no spares
     - Second run, spares
     - Release 1.2
   * - Setup at SS, ``func``
     - +41.3 ps
     - +53.4 ps
     - +31.1 ps
   * - Hold at FF, both modes
     - +11.7 ps
     - +8.0 ps
     - +12.2 ps
   * - Placed cells
     - 73,066
     - 75,931
     - 68,798
   * - Standard cell area
     - 10,670 um^2
     - 10,974 um^2
     - 10,083 um^2
   * - Wire
     - 725,603 um
     - 735,603 um
     -
   * - ``clk`` insertion, latest at SS, TT, FF (own check)
     - 291.8, 227.1, 194.0 ps
     - 284.7, 222.0, 188.6 ps
     - 285.0, 220.8, 187.3 ps
   * - ``clk`` skew at SS, TT, FF (own check)
     - 39.2, 32.5, 32.2 ps
     - 40.0, 33.2, 31.2 ps
     - 33.5, 30.0, 29.2 ps
   * - SLVT share (own check)
     - 0.74% of 73,066
     - 0.67% of 75,931
     - 0.73% of 68,798
   * - Clock-gated flops (own check)
     - 97.3%
     - 97.3%
     - 97.2%
   * - Power of the sustained run, TT
     - 153.9 mW
     - 154.0 mW
     - 151.1 mW
   * - Static IR drop, worse rail
     - 11.39 mV, 1.63%
     - 11.41 mV, 1.63%
     - 11.1 mV, 1.58%
   * - IR drop at 1.25 times the power, VDD and VSS (own check)
     - 2.03%, 1.85%
     - 2.04%, 1.84%
     - 1.97%, 1.56%
   * - Cycles per 4,096-point symbol
     - 20,695 (1.0105)
     - 20,695 (1.0105)
     - 32,983 (1.0066)
   * - Mutants, all and control
     - 90%, 85%
     - 90%, 85%
     - 93.3%, 85%
   * - DRC beyond the stock rules, default draw
     - 0
     - 0
     - 0

The SRAMs take 141.9 mW of the 154.0 at their fixed estimates, so the second
butterfly adds about 3 mW of logic, and the drop rises from 1.58% to 1.63%
with the release's grid and no strap added over the butterfly channel. At
1.25 times the power the worse rail reads 2.04%, under the 3% that the
specification allows.

The sustained run's four-pass packet, from one summary to the next, takes
225,076 cycles (270,992 to 496,068 ns), against 345,908 at one butterfly.

DRC draws
---------

Two more draws ran on the signed-off layout (``signoff run
signoff/potomac_b2.toml -j 3 --only drc --seed N``, seeds 2 and 3), and both
passed with 0 markers beyond the stock rules (154,807 and 152,478 stock
markers, 2,054 and 2,009 s). The three draws hold 359 distinct windows of
1,080, and 2,273 of the 2,322 spare and tie cells
(``scripts/drc_cells.py``). Cluster ``spare_c29`` and six cells of
``spare_c00`` were in none of them.

Not checked
-----------

726 windows of the die and the 49 spare cells above were in no DRC draw. The hold margin at the
capture and result inputs fell from +11.7 to +8.0 ps between the two runs,
when the spares came in and the clock tree and repair were built again, and
was not traced further. The derivative's views were written
and loaded back (``make b2-release-views``), but no release run with
``--release`` was made, because its limits narrow the die at its release.
