Release 1.0
===========

The release commit 603883d holds the RTL and flow of the closure build and the
sign-off record that the closure build wrote. It was cloned into a new folder
with ``build/`` linked to a new, empty folder, its layout was built with
``make eco``, and ``make signoff SIGNOFF_FLAGS=--release`` ran the whole
sign-off with the release bars and the project's own checks. The sign-off
command refuses ``--release`` and ``--record`` in one run, so the record was
written before, by the closure build (run record "Closure sign-off").

The rebuilt layout equals the closure build's: the same ``11_eco`` DEF and
synthesized netlist by hash, and a GDS that differs only in the date fields of
its records. Every figure of the run equals the closure run's, apart from the
bench's simulation time.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potomac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    reset_x_check: PASS
    scan_shift_check: PASS
    vt_share_check: PASS, SLVT share 0.75% of 66672 cells, limit 28%
    clock_gate_share: PASS, gated share 97.2% of 10891 flops, floor 97%
    clock_tree_check: SS          251.5      284.9       33.4        251.5        279.4  ok
    clock_tree_check: TT          190.8      220.8       30.0        193.7        218.4  ok
    clock_tree_check: FF          158.1      187.3       29.2        163.2        186.5  ok
    signoff: SIGNOFF PASS

``make views`` then wrote every hand-off view from this build and loaded each
back (integration notes, Hand-off views).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run, 603883d
   * - Setup at SS, hold at FF (``func``)
     - +31.6 ps, +12.2 ps
   * - ``clk`` insertion and skew at SS
     - 284.9 ps, 33.4 ps
   * - VDD and VSS drop at the sustained run's power
     - 1.58%, 1.25%
   * - Sustained run's power
     - 151.1 mW
   * - Coverage, mutants (default draw)
     - 98.6% and 96.7%, 27 of 30 and 17 of 20
   * - DRC beyond the stock rules, LVS, routing
     - 0 on 216 windows, 7 of 7, 6 of 6

Not checked
-----------

The lock check had nothing to compare in the clone. The drc check drew the
same 216 windows as the closure run, and the other draws are in the run record
"Other draws of mutants and DRC windows". The SRAM power is the plan's
estimate.
