================================================
Potomac-VSA two-butterfly derivative release 1.0
================================================

The two-butterfly derivative ``potomac_b2`` is a second product beside release
1.2. It has release 1.2's function, ports, clocks, constraints and port
budgets, with two butterflies in the FFT instead of one, the count that the
requirements plan. It measures a 4,096-point symbol in 20,695 cycles instead
of 32,983 and a four-pass packet in 225,076 cycles instead of 345,908, at the
same 1.0 GHz. You get the same hand-off as for release 1.2, and the
integration notes tell you how to place it where release 1.2 stood
(integration notes, Two-butterfly derivative).

Changes from release 1.2
========================

Design
------

- The RTL is release 1.2's, the frozen RTL with the ECO's patches, and one more
  patch, ``derivative/two_butterflies.patch``, which sets the top's butterfly
  count to 2. ``make b2-rtl`` writes that copy into ``build/potomac_b2/rtl``.
- The first synthesis gave 64,642 cells, 11,354 of them registers, against
  59,093 and 10,891 for release 1.2's RTL with the same script. Only the FFT
  grows, by 5,597 cells with the second butterfly, its twiddle table and
  multipliers (specification, Two-butterfly derivative).

Layout
------

- The release's layout scripts build the derivative with its own settings in
  ``flow/settings/potomac_b2.tcl``. The outline is derived from its first
  synthesis at 52% starting utilization and 1.5 to 1, and fixed before the
  first layout. The die is 394.578 x 264.600 um.
- All of the extra width goes to the butterfly channel between the FFT SRAM
  columns, which is 63.834 um wide and holds both butterflies, their twiddle
  tables and their word registers. Every M5 and M6 strap pair crosses it, as in
  release 1.2, and no strap was added.
- The capture SRAMs stand flipped top to bottom, with their data pins facing
  the capture logic, and lifted by 16 rows (4.32 um) for the leaf buffers of
  their clock pins. This took 43% less wire on the capture SRAM nets at
  placement (run record "Two-butterfly derivative: first synthesis and
  floorplan").
- The placer gets the routing stage's layer adjustment, a density of 0.70 and
  a routability aim of 0.9, so that global routing ends with no overflow
  (run record "Derivative: global-route overflow in the butterfly channel").
- The clock tree, routing and ECO stages also time the port budgets against
  the reference register that sign-off takes at FF for hold and at SS for
  setup, which raised the hold margin of the capture and result inputs from
  +8.0 to +25.7 ps (run record "Derivative: hold at the capture and result
  inputs"). The constraint files are release 1.2's.
- The spare cells are placed with the standard cells before the clock tree,
  54 clusters with 2,322 spare and tie cells, instead of being added to the
  routed layout. They are FIRM and dont_touch, their tie nets are routed with
  the design, and none of them is on a chain or in the clock tree
  (specification, Spare cells).
- The bump map and the power grid are release 1.2's, with the same 160 source
  points a rail.

Build and hand-off
------------------

- Every stage target of the release runs on the derivative as ``make
  b2-<stage>``, in ``build/potomac_b2``. ``make b2-signoff`` runs
  ``signoff/potomac_b2.toml`` and the project's own checks on its final layout,
  and ``make b2-release-views`` writes its views and loads each back.
- ``make handoff-docs-b2`` writes the integration notes' tables for the
  derivative into ``doc/handoff_b2/``, with the IR maps
  ``doc/ir_vdd_b2.png`` and ``doc/ir_vss_b2.png`` and the layout picture
  ``doc/layout_b2.png``. It also generates the pin table from the abstract,
  with every pin's position, and the scan chain table from the chain list,
  because the derivative's pins and chains differ from release 1.2's.

Sign-off
========

The release is built and signed off from a clean clone of commit
20a5022, with ``build/`` linked to a new, empty folder, by these
commands:

::

    make b2-signoff SIGNOFF_FLAGS=--release
    make b2-release-views
    make handoff-docs-b2

The first builds the derivative's layout and runs its configuration with the
release bars and the project's own checks, and it must end in SIGNOFF PASS.
The second writes the views and loads each back, and must rebuild no layout
stage. The third must rewrite the committed files in ``doc/`` byte for byte,
so ``git status`` shows no change after it. The record check compares the
run's figures with the derivative's rows in ``runs/signoff.csv``, so figures
that moved must be recorded first by a ``--record`` run on another build of
the same commit, as for release 1.2.

The figures were recorded first by a ``--record`` run on the build of commit
53342d4, which has the same layout, and the release run compared them with
that record. The table gives the release run's figures (run record
"Two-butterfly derivative: whole sign-off runs"). The release run ended in SIGNOFF PASS with 29 checks passed, the record check
among them, and every own check passed. Frozen, antenna, rebuilt, levels and
faults were not applicable. ``make b2-release-views`` then rebuilt no layout
stage and passed, and ``make handoff-docs-b2`` left ``git status`` clean. The targets are those of ``signoff/potomac_b2.limits.toml`` and
the sign-off command's bars, with the own checks' limits from the
specification.

.. list-table::
   :header-rows: 1
   :widths: 26 26 30 18

   * - Target
     - Limit
     - Figure
     - Check
   * - Butterflies
     - Exactly 2
     - 2
     - ``goals``
   * - Die outline
     - 104,355 to 104,455 um^2
     - 104,405 um^2 (394.578 x 264.600 um)
     - ``goals``
   * - Sustained run, cycles per 4,096-point symbol
     - 1.02 x (8,192 + 24,576 / 2)
     - 20,695, ratio 1.0105
     - bench, ``goals``
   * - Error floor on a clean 4096-QAM packet
     - -50 dB or lower
     - -62.94 dB
     - bench, ``goals``
   * - Core clock setup, SS 0.63 V 100 C, ``func``
     - 1.0 GHz, 30 ps uncertainty
     - +36.4 ps worst
     - ``slack``
   * - Fabric clock ``hclk``
     - 500 MHz
     - Met within the worst setup figure above
     - ``slack``
   * - Hold, FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +10.6 ps, inside the block; +25.7 ps at the capture and result inputs
     - ``slack``
   * - Scan shift, ``shift`` mode
     - 100 MHz
     - +4.53 ns setup at SS
     - ``slack``
   * - Port budgets from the clock arrival
     - Capture 400 ps, results 500 ps, AHB, ``hresetn`` and ``irq``
       1.0 ns, scan 100 ps in ``func`` and 5.0 ns in ``shift``
     - Passed
     - ``constrained``, ``sdc``, ``exceptions``, ``clocks``
   * - Synthesized cells
     - 150,000, which is 1.5 x the limits file's ``cells`` of 100,000
     - 64,628 in the sign-off count, and 74,763 placed with the 2,322 spare
       and tie cells
     - ``size``
   * - Starting utilization, cells and macros over the core
     - 52%
     - 52.0% at the floorplan, 53.0% in the sign-off run
     - floorplan stage, ``placement``
   * - Static IR drop per rail at the sustained run's power
     - 2.4%
     - 11.84 mV, 1.69%, the worse rail
     - ``ir``
   * - IR drop at 1.25 times that power
     - 3%
     - VDD 2.11%, VSS 1.94%
     - own check ``make ir-map``
   * - Power of the sustained run, TT
     - None, an input to the drop limit, with the SRAMs at 9 and 5 mW
     - 153.8 mW, of which 141.9 mW are the SRAMs' estimates
     - ``power``
   * - Routing layers
     - Signals on M1 to M7, supply on M8 and M9
     - Passed
     - ``routing``, ``grid``
   * - DRC and LVS
     - No violation
     - DRC 0 beyond the stock blocks' rules on the default draw and on seeds
       29, 4 and 14, which hold every spare and tie cell, LVS passed
     - ``drc``, ``lvs``
   * - ``clk`` insertion, registers and SRAM clock pins
     - 350 ps at every corner
     - 289.3 ps at SS, 227.0 at TT, 193.5 at FF
     - own check ``make clock-tree``
   * - ``clk`` skew, registers and SRAM clock pins
     - 80 ps at every corner
     - 46.0 ps at SS, 41.6 at TT, 38.9 at FF
     - own check ``make clock-tree``
   * - SRAM clock pin slew at TT
     - 60 ps
     - 18.1 ps worst
     - own check ``make clock-tree``
   * - Clock gating
     - 97% of the flops behind a gate
     - 97.3% of 11,354 flops
     - own check ``make clock-gate-share``
   * - SLVT share of cells
     - 28% at most
     - 0.70% of 74,763 cells
     - own check ``make vt-share``
   * - Coverage, lines and branches
     - 90%
     - 98.6% and 96.7%
     - ``coverage``
   * - Mutants caught, all and control
     - 85% and 70%
     - 90% and 85%
     - ``mutants``
   * - Bench on the synthesized and final netlists
     - Every run
     - Passed
     - ``gatesim``
   * - Timing models against sign-off, every port group, both modes, every
       corner
     - At most 2 ps more and 15 ps less slack than sign-off, ``clk``
       insertion within 5 ps of the mean arrival
     - Passed, with the figures in the integration notes
     - ``make b2-release-views``

Open items and known weaknesses
===============================

The README lists what remains open for both products. For the derivative:

- The worst hold margin is +10.6 ps at FF, inside the block, 1.6 ps under
  release 1.2's. The repair margins set it, and it was not raised.
- Setup has +36.4 ps at SS, where the build before the placement change had
  +53.4 ps.
- The spare clusters lie up to 193.5 um from the few logic cells of tiles under
  the floor of 150 cells (median 10.0 um, 95% within 17.9 um), as on release
  1.2.
- DRC runs on 216 of the 1,080 windows a draw. Four draws hold every spare and
  tie cell, but the rest of the die is checked only where they fall.
- The views name the cell ``potomac`` and its libraries as release 1.2's views
  do, so one design can hold only one of the two blocks.
- The sign-off equivalence check passed, but 690 of its 36,618 compare points
  rest on 20,000 random cycles rather than a proof (582 of 35,229 in a sign-off
  run of release 1.2's layout).
- Power and IR drop rest on the plan's SRAM power estimates, as for release
  1.2.
