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

Third run, final layout
-----------------------

The placement settings of "Derivative: global-route overflow in the butterfly
channel" and the port references of "Derivative: hold at the capture and
result inputs" gave a new layout, and the build of commit 53342d4 went
through a whole run with ``SIGNOFF_FLAGS=--record``, which rewrote the
derivative's rows of ``runs/signoff.csv``. A first attempt of this run stopped
when the disk filled during DRC window previews beside it (``No space left on
device`` in the own check ``reset-x-netlist``), and was run again from the
start after the previews' folders were removed::

    PASS  drc          3 of 3 items passed, 2136 s
            note: 148931 markers lie in 16 rules that stock blocks break too, and are not judged
    figures: ... power_mw=153.79 period_ns=1 setup_slack_ns=0.036366 hold_slack_ns=0.010622 ...
    SIGNOFF PASS potomac_b2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: signoff/potomac_b2.toml SIGNOFF PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (c7d73a2)
     - Third run (53342d4)
   * - Setup at SS, ``func``
     - +53.4 ps
     - +36.4 ps
   * - Hold at FF, both modes
     - +8.0 ps (``cap_q[16]``)
     - +10.6 ps (``fft.sample_writer.load_sample[3]`` to
       ``tone.pilot_sum_i[30]``)
   * - Global-route overflow, routing stage
     - 7 edges, 7 tracks
     - none
   * - Placed cells
     - 75,931
     - 74,763
   * - Standard cell area
     - 10,974 um^2
     - 10,873 um^2
   * - Wire
     - 735,603 um
     - 699,821 um
   * - ``clk`` insertion, latest at SS, TT, FF (own check)
     - 284.7, 222.0, 188.6 ps
     - 289.3, 227.0, 193.5 ps
   * - ``clk`` skew at SS, TT, FF (own check)
     - 40.0, 33.2, 31.2 ps
     - 46.0, 41.6, 38.9 ps
   * - SLVT share (own check)
     - 0.67% of 75,931
     - 0.70% of 74,763
   * - Clock-gated flops (own check)
     - 97.3%
     - 97.3%
   * - Power of the sustained run, TT
     - 154.0 mW
     - 153.8 mW
   * - Static IR drop, worse rail
     - 11.41 mV, 1.63%
     - 11.84 mV, 1.69%
   * - IR drop at 1.25 times the power, VDD and VSS (own check)
     - 2.04%, 1.84%
     - 2.11%, 1.94%
   * - Shift setup at SS
     - +4.45 ns
     - +4.53 ns
   * - Cycles per 4,096-point symbol, mutants, coverage
     - 20,695, 90% and 85%, 98.6% and 96.7%
     - the same

Every own check passed. The placement at a density of 0.70 spreads the
datapath, which took 36,000 um of wire off and cost 17 ps of setup on the
per-tone unit's paths, and the clock tree spans a wider placement, so skew
rose by 6 to 8 ps, well inside the 80 ps limit.

Release run
-----------

A clean clone of commit 20a5022, with ``build/`` linked to a new, empty
folder, built the derivative and ran ``make b2-signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release``. Its final DEF, GDS and netlist have the hashes of
the third run's build (e9b2463a..., b7396fd8..., 69b83943...), and its figures
equal the recorded row::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potomac_b2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: signoff/potomac_b2.toml SIGNOFF PASS

Every own check passed with the third run's figures. ``make b2-release-views``
on the same clone found every layout stage up to date, wrote the views and
passed its check (models from -5.4 to +0.4 ps against sign-off, ``clk``
insertion within 3.5 ps of the mean arrival), and ``make handoff-docs-b2``
left ``git status`` clean.

Not checked
-----------

The DRC draws and the "Not checked" notes of the second run concern its
layout, which the third run replaced. The draws on the final layout are in
"Derivative: DRC windows over the spare cells".
