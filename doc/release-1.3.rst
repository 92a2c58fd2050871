=========================
Potomac-VSA release 1.3
=========================

Release 1.3 is release 1.2 with one rule of the flatness results changed, made
in the metal layers alone on release 1.2's final layout, as a fix after
tape-out would be. Every cell, its master and its place are those of release
1.2, fill included, so the base layers of release 1.2's masks are reused, and
M5 to M9 with their vias are unchanged as well.

Change
======

In release 1.2, a populated tone whose channel estimate is small but not 0
reads flat 0 in the store (below 22.6 LSB of the LTF mantissa) and 0 in its term
of summary word 9 (below 11.3 LSB), as a dead tone does. From release 1.3, flat
0 marks a populated tone whose estimate is exactly 0: a dead tone, an odd tone
after a 2x LTF without a usable neighbor, or an odd tone whose two usable
neighbors cancel. Every other populated tone reads at least 1 in the store's
flat field and at least 1 in its term of summary words 9[31:0], 9[63:32] and
10. A null tone and a tone without an estimate keep 0, and every other field,
every cycle count and every port stay as in release 1.2. Software can now take
flat 0 alone as the mark of a zero estimate (interface specification, Dead
tones).

The RTL change is ``eco/flat_floor.patch`` on the copy of release 1.2's RTL.
The reciprocal's zero flag of the estimate comes out at two stages. The store's
floor sits on the flat code's register chain, at the input of
``flat_code[12]``, and the summary's floor at the input of ``flat_value_4``,
ahead of the compares and the sum (specification, Flatness floor).

Spares used
===========

``make metal-points`` finds the two points in release 1.2's final netlist,
proves them, writes the patch in the spare kit's masters and proves both
register inputs that it reaches equal to the resynthesized RTL. The patch holds
13 gates, and the layout stage drives two of their inputs, which lie more than
40 um from their nets, through spare buffers. Each gate takes the nearest free
spare of its master, and three of them take another of the four nearest, which
gives more setup slack through the patch.

.. list-table::
   :header-rows: 1
   :widths: 20 22 26 16 16

   * - Patch cell
     - Master
     - Spare
     - Place (um)
     - Function
   * - metal_floor_0 to 2
     - AND4x1_ASAP7_75t_L
     - spare_c28_26, _27, _25
     - 300.5, 183.3
     - flat code's other bits and ``zero_10`` all 0
   * - metal_floor_3
     - OR2x2_ASAP7_75t_L
     - spare_c28_29
     - 298.3, 184.1
     - floored input of ``flat_code[12][0]``
   * - metal_floor_4 to 8
     - NOR4xp75_ASAP7_75t_L
     - spare_c39_21, c38_21, c40_21, c41_21, c37_21
     - 239.5 to 281.1, 208.2 to 211.7
     - ``flat_value_4``'s other inputs, four at a time
   * - metal_floor_9
     - NOR3x1_ASAP7_75t_L
     - spare_c39_20
     - 262.2, 211.7
     - the last three inputs
   * - metal_floor_10, 11
     - AND4x1_ASAP7_75t_L, AND3x2_ASAP7_75t_L
     - spare_c40_25, spare_c37_23
     - 269.2, 210.1 and 241.3, 207.6
     - the NORs and ``zero_2``
   * - metal_floor_12
     - AO22x1_ASAP7_75t_L
     - spare_c38_37
     - 251.4, 209.5
     - floored input of ``flat_value_4[0]``
   * - metal_buffer_0, 1
     - BUFx3_ASAP7_75t_L
     - spare_c12_11, spare_c25_11
     - 253.6, 144.7 and 254.2, 181.4
     - ``zero_10`` and ``zero_2`` toward the patch

The table of every spare taken and what each cluster has left is written to
``build/metal/reports/14_metal_spares.tsv``. Eight of the 48 clusters gave
cells, and 1,761 of the 1,776 free spares remain.

Masks that change
=================

``make metal-masks`` compares release 1.2's and release 1.3's GDS layer by
layer. Only M1 to M4 and V1 to V3 change, and the stage fails if a base layer
or a held layer (M5 to M9, V4 to V8) differs.

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer
     - Shapes that differ
   * - M1
     - 19/0
     - 123
   * - V1
     - 21/0
     - 121
   * - M2
     - 20/0
     - 498
   * - V2
     - 25/0
     - 179
   * - M3
     - 30/0
     - 747
   * - V3
     - 35/0
     - 299
   * - M4
     - 40/0
     - 463
   * - Every base layer, V4 to V8 and M5 to M9
     -
     - 0

Note that M4 changes too. The patch routes on M2 to M4, because on M2 and M3
alone the routed patch lost another 8.5 ps of setup.

What was run
============

``make metal-bench`` ran the fix's testbench, in which every run reads the
floor cases and the run flat_floor compares their summary and store exactly.
``make metal-bench-old-cases`` ran the orders run on release 1.2's cases, and it
failed on the floored fields alone (small_estimates among them), as it must
(run record "Flatness floor bench"). ``make metal-points`` proved the points
and both register inputs that the patch reaches, ``make
metal-points-bad-inputs`` saw nine bad inputs stop the proofs, and ``make
metal-layout`` timed the patch on its spares before routing (worst setup
through it +140.2 ps at SS on placement estimates).

Two whole sign-off runs of ``signoff/potomac-metal.toml`` with the own checks
followed (run record "Release 1.3"). The first failed drc on one V1
corner-spacing marker of a branch of the patch, which the router's rules do not
know. The layout stage now checks those cuts and routes such a branch again,
and the second run, on the rebuilt layout, ended in SIGNOFF PASS with 29 checks
and recorded its figures.

``make views`` then wrote release 1.3's views, loaded each back, compared the
timing models with the sign-off run within the release's bounds (+0.3 ps most
optimistic, -14.5 ps most pessimistic, each port group within 1.0 ps of
release 1.2's models) and found the abstract equal to release 1.2's. ``make
handoff-docs`` wrote the integration notes' tables from them, and release
1.2's into ``doc/handoff_1.2/``.

The release run followed on a clean clone of the release commit aca5284, with
``build/`` linked to a new, empty folder: ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt every stage and ended in SIGNOFF PASS with
the release bars in release 1.0.1's configuration (29 checks), release 1.2's
(30) and this release's (30, frozen and record among them), with every own
check on each layout. Release 1.2's final DEF, GDS and netlist and this
release's final DEF kept their hashes, ``make views`` and ``make
handoff-docs`` passed and left ``git status`` clean, and ``make b2-eco`` on the
same clone rebuilt the derivative's final files with their hashes (run record
"Release 1.3", release run). The drc check then ran alone with seeds 2 and 3
on the same layout, and with the default draw their windows hold every area
that the fix adds to the masks, with no marker beyond the stock rules (run
record "Release 1.3", DRC draws over the patch).

Figures against the targets
===========================

The figures are those of the release run, which equal the recorded run's, with
release 1.2's from its release run beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - Release 1.3
     - Release 1.2
   * - Setup, SS, ``func``
     - 1.0 GHz
     - +31.1 ps
     - +31.1 ps
   * - Hold, FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +12.2 ps
     - +12.2 ps
   * - Scan shift, SS
     - 100 MHz
     - +4.53 ns
     - +4.53 ns
   * - ``clk`` insertion and skew, SS
     - 350 ps, 80 ps
     - 285.0 ps, 33.5 ps
     - 285.0 ps, 33.5 ps
   * - SRAM clock pin slew, TT
     - 60 ps
     - 25.9 ps
     - 25.9 ps
   * - SLVT share
     - 28%
     - 0.73%
     - 0.73%
   * - Gated share
     - 97%
     - 97.2%
     - 97.2%
   * - IR drop, worse rail
     - 2.4%
     - 1.58% (11.05 mV)
     - 1.58%
   * - Power, TT
     -
     - 151.1 mW
     - 151.1 mW
   * - Cycles per 4,096-point symbol
     - 1.02 x 32,768
     - 32,983 (1.0066)
     - 32,983
   * - Error floor
     - -50 dB
     - -62.94 dB
     - -62.94 dB
   * - Coverage, lines and branches
     - 90%
     - 98.6%, 96.7%
     - 98.6%, 96.7%
   * - Mutants, all and control
     - 85%, 70%
     - 93.3%, 85%
     - 93.3%, 85%
   * - Cells added, removed, resized, moved
     - none (metal-only)
     - 0, 0, 0, 0
     - 2,126 added
   * - Nets rerouted against the start
     -
     - 62
     - 627
   * - Held layers M5 to M9, V4 to V8
     - unchanged
     - unchanged
     -
   * - Routing, DRC, LVS
     - no violation
     - passed; DRC on the default draw and seeds 2 and 3, which hold every added area
     - passed

Open items and known weaknesses
===============================

Nothing stands in ``signoff/pending``. New in this release:

- The drc check's default draw of 216 of 1,080 windows and seeds 2 and 3, run
  after the release run, hold every one of the 944 areas that the fix adds to
  M1 to M4 and V1 to V3, with no marker beyond the stock rules. The spacing
  from an added shape to a shape beyond its window's reach is judged only where
  another drawn window holds both, and the layout stage checks the corner rule
  for V1 cuts alone, not for V2 and V3.
- M4 changes as well as M1 to M3, so the masks from M5 up are reused and M1 to
  M4 with V1 to V3 are new.
- The layout tool's wiring check reports 24 dead-end stubs on the tie nets that
  the taken spares left. They are neither opens nor shorts.
- The fix's testbench runs ahb and malformed as one run, to keep within the
  twelve runs that the sign-off command takes.
- The summary floor's point, the data input of ``flat_value_4[0]``, and the
  patch's gates are proven by the endpoint proof alone.
- The two-butterfly derivative does not have the floor yet. It takes the same
  change as a fix of its own on its own layout.
