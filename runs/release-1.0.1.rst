Release 1.0.1
=============

The release commit 2615219 holds release 1.0's RTL and layout flow, the new
views and their check, and the new tests. It was cloned into a new folder beside
the project's lock, with ``build/`` linked to a new, empty folder, and ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt the layout and ran the whole sign-off
with the release bars and the project's own checks. ``make views`` followed on
the same build. No recorded figure moved, so the record of the closure build
stands and no ``--record`` run was needed.

The rebuilt layout equals release 1.0's: the same ``11_eco`` DEF by hash
(``0d1d12a6ba54ceaa...``). Every figure of the layout equals the closure run's.
The bench, coverage, gate-level and mutant checks ran on the new tests.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 973 s
    PASS  gatesim      22 of 22 items passed, 1817 s
    PASS  mutants      2 of 2 items passed, 2867 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potomac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    reset_x_check: PASS
    scan_shift_check: PASS
    vt_share_check: PASS, SLVT share 0.75% of 66672 cells, limit 28%
    clock_gate_share: PASS, gated share 97.2% of 10891 flops, floor 97%
    clock_tree_check: SS          251.5      284.9       33.4        251.5        279.4  ok
    signoff: SIGNOFF PASS
    views_check: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, 603883d
     - Release 1.0.1, 2615219
   * - Checks passed
     - 28 (lock not applicable in that clone)
     - 29, the lock among them
   * - Setup at SS, hold at FF (``func``)
     - +31.6 ps, +12.2 ps
     - +31.6 ps, +12.2 ps
   * - Scan shift setup at SS
     - +4.53 ns
     - +4.53 ns
   * - Coverage, lines and branches
     - 98.6%, 96.7%
     - 98.6%, 96.7%
   * - Mutants, default draw, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Bench runs, gate-level runs
     - 11, 22
     - 11, 22 (the new cases run inside the existing runs)
   * - Models against sign-off, worst over the port groups
     - +83.8 ps (``rst_n`` setup, SS), -24.4 ps; functional mode only
     - +0.3 ps, -14.5 ps, both modes
   * - ``clk`` insertion of the model against the layout's mean arrival, SS
     - -15.2 ps (arc alone)
     - +1.5 ps (arc plus the pin's arrival)

The views of this build equal those of the development run in the record
"Timing model at the ports", line for line in the comparison. The sign-off
command's lock check ran here because the clone stood beside the lock, and
passed. Mutant draws other than the default were run on the same tests before
(record "Six draws of mutants on the final tests"), not in this build.

More DRC windows
----------------

Four more draws of the drc check ran on this build after the release run
(``signoff run signoff/potomac.toml -j 3 --only drc --seed N`` with N from 6 to
9, each with its own ``--out``). Each passed, with no marker beyond the 15
rules that the stock blocks break too. Together with the five earlier draws they
cover 577 of the 1,080 windows (``$PYTHON_EXE scripts/drc_windows.py`` on the
nine folders). The new draws overlap the old ones more and more::

    drc_windows: .../drc-seed6/drc: 216 windows, 38 new, 477 so far
    drc_windows: .../drc-seed7/drc: 216 windows, 38 new, 515 so far
    drc_windows: .../drc-seed8/drc: 216 windows, 35 new, 550 so far
    drc_windows: .../drc-seed9/drc: 216 windows, 27 new, 577 so far
    drc_windows: 577 distinct of 1080 windows drawn (53.4%)

The other 503 windows had no rule check beyond the router's.
