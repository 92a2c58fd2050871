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
nets, and no other rule of the deck was checked outside the drawn windows.
