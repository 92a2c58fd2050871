Release 1.3
===========

Release 1.3's configuration ``signoff/potomac-metal.toml`` judges the fix's
layout ``build/metal/14_metal`` against release 1.2's final DEF. Its whole
runs are listed here, the failed one first, with the project's own checks on
the same layout.

First whole run
---------------

``make metal-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on commit
ddf297c (layout DEF ``ff3b7d3f``) ended in SIGNOFF FAIL after 30 minutes: 28
checks passed and drc failed on one V1.S.2 marker of the branch of
``_022506_`` (run record "Release 1.3: metal-only layout of the flatness
floor", V1 corner spacing). The figures that it wrote to ``runs/signoff.csv``
were not kept.

Second whole run
----------------

The same command on commit 2fd0522, with the V1 corner check in the layout
stage (layout DEF ``c66df38f``) ended in **SIGNOFF PASS**, 29 checks passed
(antenna, rebuilt, levels, faults and record not applicable, the last because
the run wrote the record), in 32 minutes. Every own check passed on the layout:
reset-x on the RTL and the netlist, the scan flush through all 16 chains
(10,891 flops), the SLVT share, the gated share, the clock tree and the IR map.
Its 17 figures stand under ``potomac-metal`` in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func and shift, SS
     - +31.1 ps, +4,533.7 ps
     - +31.1 ps, +4,533.7 ps
   * - Setup, func and shift, FF
     - +298.4 ps, +4,742.9 ps
     - +298.6 ps, +4,742.8 ps
   * - Hold, func and shift, SS
     - +35.7 ps
     - +35.7 ps
   * - Hold, func and shift, FF
     - +12.2 ps (12.213)
     - +12.2 ps (12.222)
   * - Cells added, removed, resized, moved (against the start of each)
     - 2,126, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 627
     - 62
   * - Power, TT
     - 151.067 mW
     - 151.068 mW
   * - IR drop, worse rail
     - 11.05 mV, 1.58%
     - 11.05 mV, 1.58%
   * - Wire length
     - 686,994 um
     - 687,670 um
   * - Vias
     - 720,462
     - 720,871
   * - Clock skew, sign-off's figure
     - 20.7 ps
     - 20.7 ps
   * - DRC, markers beyond the stock rules, default draw
     - 0
     - 0 (144,331 markers of the stock rules, 13 more than release 1.2's)
   * - Coverage, lines and branches
     - 98.58%, 96.69%
     - 98.58%, 96.70%
   * - Mutants, all and control
     - 93.3%, 85%
     - 93.3%, 85%

The frozen check passed 16 of 16 items: ports, pins, pin order, outline, the
clock tree and the base layers, and each of M5 to M9 and V4 to V8 with 0
changes. The bench passed 16 of 16 (the 12 runs of the fix's testbench with
the floor cases), gatesim 24 of 24 on the fix's netlists, and equiv 6 of 6
against the resynthesized RTL with 580 of 35,229 compare points on random
simulation.

The clock tree check read release 1.2's figures: insertion 285.0, 220.8 and
187.3 ps and skew 33.5, 30.0 and 29.2 ps at SS, TT and FF, and a worst SRAM
clock pin slew of 25.9 ps at TT.

Not run in either: DRC beyond the default draw of 216 of the die's 1,080
windows. The layout stage's V1 corner check covers every V1 cut of the changed
nets; the draws over the whole patch came after the release run (below).

Release run
-----------

A clean clone of the release commit aca5284, with ``build/`` linked to a new,
empty folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``. It
rebuilt every stage from synthesis on and ran the three configurations one
after another, each followed by the own checks on its layout, in 3 hours 27
minutes (the fix's run shared the machine with the two drc draws below for its
last hour).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks passed
     - Not applicable
   * - ``signoff/potomac.toml``, release 1.0.1's layout
     - SIGNOFF PASS
     - 29, record 19 of 19 among them
     - frozen, antenna, rebuilt, levels, faults
   * - ``signoff/potomac-eco.toml``, release 1.2's layout
     - SIGNOFF PASS
     - 30, frozen 8 of 8 and record 19 of 19 among them
     - antenna, rebuilt, levels, faults
   * - ``signoff/potomac-metal.toml``, the fix's layout
     - SIGNOFF PASS
     - 30, frozen 16 of 16 and record 19 of 19 among them
     - antenna, rebuilt, levels, faults

Every own check passed on each of the three layouts: reset-x on the RTL and the
netlist, the scan flush through all 16 chains (10,891 flops), the SLVT share,
the gated share, the clock tree and the IR map. The layouts came out with the
hashes of earlier builds: release 1.0.1's ``11_eco`` DEF, GDS and netlist
``0d1d12a6``, ``09b56580``, ``245acf01``; release 1.2's ``13_spares``
``f1344182``, ``7774bfac``, ``7f0d78fa``; and the fix's ``14_metal`` DEF
``c66df38f`` (GDS ``d7b2747d``, netlist ``5411a616``), the recorded run's. The
mask comparison found the seven changed layers with the counts of the release
notes, and the fix's figures equal the recorded run's: setup +31.085 ps at SS
and +298.6 ps at FF, hold +35.7 ps at SS and +12.222 ps at FF in both modes,
shift setup +4,533.7 ps at SS, 62 nets rerouted, 151.068 mW, IR drop 11.05 mV
(1.58%), and 144,331 markers of the stock rules on the default draw.

On the same clone, ``make b2-eco SIGNOFF_CORES=4``, run beside the release run,
rebuilt the derivative from synthesis on, and its final DEF, GDS and netlist
have the hashes of its release (``e9b2463a``, ``b7396fd8``, ``69b83943``).

``make views`` then ran on the same clone and rebuilt no layout stage. It wrote
the views of release 1.0.1, release 1.2 and the fix, loaded each back and
compared the timing models with each sign-off run within the release's bounds,
and found the fix's abstract equal to release 1.2's. A second ``make views``
found all 24 stages up to date and exited with 0. ``make handoff-docs`` wrote
the integration notes' tables, the IR maps and the layout picture of release
1.3 and of release 1.2 byte for byte as committed (``handoff_docs: PASS``), and
``git status`` stayed clean.

DRC draws over the patch
------------------------

After the release run, the drc check ran alone on the same clone's fix layout
(DEF ``c66df38f``) with two more draws, ``signoff run
signoff/potomac-metal.toml --only drc --seed N -j 5`` for N = 2 and 3, each with
an output folder of its own. Both passed, 3 of 3 items, with no marker beyond
the rules that stock blocks break too (145,777 and 145,313 markers of those
rules, which are not judged). A first start of the two at 2 threads each was
stopped when it would have run past the time left, and started again at 5; its
windows were not kept.

Three scripts read the windows that the three draws checked (the release run's
default draw and seeds 2 and 3):

- ``scripts/drc_windows.py``: 216, 83 and 55 new windows, 354 distinct of
  1,080.
- ``scripts/drc_cells.py`` with the 15 spares that the patch took: the default
  draw already holds all 15, and each seed holds 14 or 15 of them.
- ``scripts/drc_changes.py``, new here: it takes the areas that the fix's GDS
  adds to release 1.2's on M1 to M4 and V1 to V3, flattened and merged, and
  counts those that overlap a shape of a drawn window on their layer. A window
  holds the whole shapes that touch its square, so such an area was checked
  with the shape that made it.

::

    drc_changes: layer 19/0: 2 areas added
    drc_changes: layer 21/0: 78 areas added
    drc_changes: layer 20/0: 89 areas added
    drc_changes: layer 25/0: 131 areas added
    drc_changes: layer 30/0: 205 areas added
    drc_changes: layer 35/0: 295 areas added
    drc_changes: layer 40/0: 144 areas added
    drc_changes: build/signoff/potomac-metal/drc: 216 windows hold 881 of the 944 added areas, 881 new, 881 so far
    drc_changes: build/signoff/metal-drc-seed2/drc: 216 windows hold 921 of the 944 added areas, 41 new, 922 so far
    drc_changes: build/signoff/metal-drc-seed3/drc: 216 windows hold 801 of the 944 added areas, 22 new, 944 so far
    drc_changes: 0 of 944 added areas in no drawn window

So every shape that the fix adds lay in at least one checked window, with no
marker beyond the stock rules. What this does not show: a window's shapes end
where its reach ends, so the spacing from an added shape to a shape beyond that
window is judged only where another drawn window holds both. The script stops
on an input that it cannot judge; it was seen to stop with exit 2 when given
release 1.2's GDS as both layouts ("the later layout adds nothing on the layers
given").
