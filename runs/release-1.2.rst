Release 1.2
===========

The release commit 36c75d0 holds release 1.0.1's frozen RTL and layout flow,
the dead-neighbor ECO as a minimal patch at proven points, the spare cells, the
held-read and exact-store testbench patches, and the ECO's figures recorded on
that layout. The figures had moved (setup +54.5 to +31.1 ps, cell area 9,928
to 10,083 um^2), so the ECO's configuration was first run with ``--record`` on
the main checkout's build of the same layout (``signoff run
signoff/potomac-eco.toml -j 8 --record``, SIGNOFF PASS, and every own check
passed on ``13_spares``), and the new figures were committed in 36c75d0.
Release 1.0.1's figures did not move, so its configuration needed no new
record.

The release commit was then cloned into ``/work/rel120`` beside the project's
lock, with ``build/`` linked to a new, empty folder, and ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` rebuilt release 1.0.1's layout, ran
its whole sign-off and the own checks, built the patch and the spares on its
routed database and the parasitics of that run, and ran the ECO's whole
sign-off and the own checks on ``13_spares``. It took 72 minutes.

Sign-off
--------

::

    SIGNOFF PASS potomac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: signoff/potomac.toml SIGNOFF PASS
    PASS  frozen       8 of 8 items passed, 263 s
            note: clock_tree: frozen.except allows 48 changes
            note: logic: frozen.except allows 84 changes
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potomac-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: signoff/potomac-eco.toml SIGNOFF PASS
    signoff: every configuration and own check passed

The lock passed in both runs, and ``signoff/pending`` is empty. The frozen
check now keeps the released cells' placement as well, and its except list
allows the 48 spare flops in the clock tree check (their tied clock pins) and
the error registers and spare cells in the logic check.

``make views`` on the same build found every layout stage up to date, wrote
the views of both layouts and passed both views checks (90 and 95 s). ``make
handoff-docs`` on those views wrote the same bytes as the files committed in
a20efa5 from the main checkout's build, with the generator of commit 5c8626d.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (e192fbd)
     - Release 1.2 (36c75d0)
   * - Setup at SS, ``func`` (ps)
     - +54.5
     - +31.1
   * - Hold at FF (ps)
     - +12.2
     - +12.2
   * - Cells added, removed, moved against release 1.0.1
     - 1,587, 709, 0
     - 2,126 (62 patch, 2,064 spare and tie), 0, 0
   * - Nets routed again (frozen check)
     - 3,103
     - 627
   * - Placed cells, SLVT share
     - 67,550, 0.74%
     - 68,798, 0.73%
   * - Cell area (um^2), utilization
     - 9,928, 53.1%
     - 10,083, 53.2%
   * - ``clk`` insertion and skew at SS (ps)
     - 285.2, 33.7
     - 285.0, 33.5
   * - IR drop at 1.25 times power, VDD and VSS (mV)
     - 13.81, 10.91
     - 13.81, 10.90
   * - Power at TT (mW)
     - 151.1
     - 151.1
   * - Models against sign-off (ps)
     - -14.5 to +0.3
     - -14.5 to +0.3

Release 1.0.1's layout gave the same final DEF as every release before
(``0d1d12a6...``), setup +31.6 ps and hold +12.2 ps, and the same files as the
main checkout's build (run record "Byte-identical builds in any folder").

Release 1.1 stays buildable from its commit: a clean clone of e192fbd built
release 1.0.1's layout and ``make eco-layout`` (with the parasitics of the main
checkout's whole sign-off run of the same layout) wrote the ECO's
``12_eco.def`` with release 1.1's hash, ``8bb56409...``.

CI ran ``bash .ci/run`` on a clean clone of 36c75d0 and passed 10 of 10 steps
in 858 s.

What went unchecked
-------------------

The drc check drew its default 216 windows on release 1.2's layout, with no
marker beyond the stock blocks' rules, and no other draw ran on it. The
metal-only fix that the spares are for is described but not written or run.
