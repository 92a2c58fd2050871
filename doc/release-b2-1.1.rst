================================================
Potomac-VSA two-butterfly derivative release 1.1
================================================

Release 1.1 of the two-butterfly derivative ``potomac_b2`` makes summary word 3
the exact error power sum of the last pass for every legal input, as release
1.4 does for the one-butterfly block. Everything else it does is as in the
derivative's release 1.0: release 1.2's function with two butterflies, with
neither release 1.3's flatness floor nor any other change. The change adds 12
flops, so the derivative is laid out anew from its RTL by the release's
scripts, with the same outline, pin edges, grid, limits and spare cell kit.

Change
======

In release 1.0 of the derivative the per-tone unit clips each data symbol's
error sum at 2^40 - 1 (in word 3's unit, grid^2 x 2^-16), and the summary
keeps 46 bits of the pass's total. A symbol's sum passes 2^40 when the
equalized tones lie far from the grid, such as QPSK with EQ_GAIN far above the
value that maps it onto the grid. Word 3 then reads low with the saturation
flag clear, and so does the EVM that you form from it.

From release 1.1 each symbol's sum reaches the summary in all 46 bits, and the
summary keeps the total in 52 bits, which hold 64 symbols of 4,096 tones at the
largest error. Word 3 is the total with 12 zero bits above it (specification,
Exact error sum). Every other summary word, store field, cycle count and port
behaves as in release 1.0 of the derivative.

The RTL change is release 1.4's ``eco/exact_error.patch``, applied after the
derivative's two-butterfly patch, where it applies line for line. The
testbench change is ``derivative/exact_error_bench.patch``. Its run error_sum
measures one QPSK data window 24 times at EQ_GAIN 0x7fff, so that each
symbol's sum is 2^41.6 and word 3 2^46.2, and compares the whole summary (but
the cycle count) and the store exactly; the patch also lets a run join tests
with '+', and ahb and malformed now share a run, since the sign-off command
takes twelve runs at most. The case is written by ``python3
model/make_cases.py --b2`` into ``derivative/cases/`` with the ECO's
arithmetic. ``make b2-bench-old-rtl`` runs error_sum on the RTL without the
patch, where it fails on word 3 alone (0x17FFFFFFFFE8 against the model's
0x4981B381EBE0), as it must.

Layout
======

The layout is a new run of the derivative's flow on the patched copy, in
``build/potomac_b2``, from synthesis to the timing ECO, with the settings of
release 1.0 in ``flow/settings/potomac_b2.tcl`` and three more:

- The capture SRAMs, which stand flipped with their clock pins at the bottom
  of their bay, take a clock tap of their own under the bay, beside their leaf
  buffers (``sram_pin_taps``). Reached from the tap above the bay, around the
  macros, they had set the whole tree's latency, and the first layout's
  insertion read 354.3 ps at SS, over the limit of 350 ps. With the tap it read
  290.3 ps, and 280.1 ps after the ECO stage.
- The ECO stage upsizes the tree buffer ahead of an SRAM leaf while that SRAM
  clock pin arrives after every flop, as release 1.4's does. On this layout no
  SRAM pin arrived last, and that step changed no cell.
- The ECO stage centres the timing model's clock insertion on the sinks. The
  model gives the midpoint of the earliest and latest ``clk`` sink, and the
  capture and derotator sinks, which arrive about 10 ps after the rest, put it
  up to 7.5 ps after the mean arrival, beyond the views check's 5 ps. While
  the midpoint lies more than 2 ps after the mean, in the late arrivals at SS
  or the early ones at FF, the stage tries each tree buffer on the clock paths
  of the 100 latest sinks one size up and down and keeps the best change. It
  resized eight tree buffers and ended at +2.9 ps in its own FF timing.

The spare cells are placed with the standard cells before the clock tree, as
in release 1.0: 50 clusters, 2,150 spare and tie cells. No cell of release 1.0
is kept, so every mask changes. The floorplan places the pins from the netlist,
so 117 of the 235 signal pins stand elsewhere along their edge than in release
1.0 (integration notes, Two-butterfly derivative).

Sign-off
========

The release is built and signed off from a clean clone of the release commit,
with ``build/`` linked to a new, empty folder, by these commands:

::

    make b2-signoff SIGNOFF_FLAGS=--release
    make b2-release-views
    make handoff-docs-b2

The first builds the derivative's layout and runs its configuration with the
release bars and the project's own checks, and it must end in SIGNOFF PASS.
The second writes the views and loads each back, and must rebuild no layout
stage. The third must rewrite the committed files in ``doc/`` byte for byte,
so ``git status`` shows no change after it. The record check compares the
run's figures with the derivative's rows in ``runs/signoff.csv``, which the
``--record`` run on the build of commit eb3c476 wrote from the same layout.

The release run followed on a clean clone of the release commit 3c4701c, with
``build/`` linked to a new, empty folder. ``make b2-signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` rebuilt every stage and ended in
SIGNOFF PASS with the release bars, 28 checks with the record check among them
(19 of 19), and every own check; lock was not applicable there, since the
clone's folder has no lock beside it, and the recorded run compared it and
passed. The final DEF, netlist and GDS equal the recorded run's by hash
(``47ced9a6``, ``3a30c366``, ``3c729c04``). ``make b2-release-views`` rebuilt
no layout stage and passed its check, and ``make handoff-docs-b2`` left ``git
status`` clean. The figures below are the release run's, which equal the
recorded run's (run record "Two-butterfly derivative release 1.1"). The targets are
those of ``signoff/potomac_b2.limits.toml`` and the sign-off command's bars,
with the own checks' limits from the specification.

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
   * - Word 3 past 2^40 a symbol
     - The exact sum
     - 0x4981B381EBE0 in the case error_sum, equal to the model (release 1.0:
       0x17FFFFFFFFE8)
     - bench, ``make b2-bench-old-rtl``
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
     - +59.9 ps worst, inside the per-tone unit
     - ``slack``
   * - Fabric clock ``hclk``
     - 500 MHz
     - Met within the worst setup figure above
     - ``slack``
   * - Hold, FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +10.3 ps, from ``capture.parity_error`` into a scan input of the
       derotator; +27.9 ps at the capture and result inputs
     - ``slack``
   * - Scan shift, ``shift`` mode
     - 100 MHz
     - +4.47 ns setup at SS, at ``scan_out[0]``
     - ``slack``
   * - Port budgets from the clock arrival
     - Capture 400 ps, results 500 ps, AHB, ``hresetn`` and ``irq``
       1.0 ns, scan 100 ps in ``func`` and 5.0 ns in ``shift``
     - Passed
     - ``constrained``, ``sdc``, ``exceptions``, ``clocks``
   * - Synthesized cells
     - 150,000, which is 1.5 x the limits file's ``cells`` of 100,000
     - 64,989 in the sign-off count, with 11,366 registers, and 74,908 placed
       with the 2,150 spare and tie cells
     - ``size``
   * - Starting utilization, cells and macros over the core
     - 52%
     - 52.0% at the floorplan, 53.1% in the sign-off run
     - floorplan stage, ``placement``
   * - Static IR drop per rail at the sustained run's power
     - 2.4%
     - 12.89 mV, 1.84%, the worse rail
     - ``ir``
   * - IR drop at 1.25 times that power
     - 3%
     - VDD 2.30%, VSS 1.90%
     - own check ``make ir-map``
   * - Power of the sustained run, TT
     - None, an input to the drop limit, with the SRAMs at 9 and 5 mW
     - 154.0 mW, of which 141.9 mW are the SRAMs' estimates
     - ``power``
   * - Routing layers
     - Signals on M1 to M7, supply on M8 and M9
     - Passed
     - ``routing``, ``grid``
   * - DRC and LVS
     - No violation
     - DRC 0 beyond the stock blocks' rules on the default draw and on seeds
       2 and 11, which together hold every spare and tie cell, LVS passed
     - ``drc``, ``lvs``
   * - ``clk`` insertion, registers and SRAM clock pins
     - 350 ps at every corner
     - 280.1 ps at SS, 218.2 at TT, 186.3 at FF
     - own check ``make clock-tree``
   * - ``clk`` skew, registers and SRAM clock pins
     - 80 ps at every corner
     - 45.7 ps at SS, 37.0 at TT, 33.6 at FF
     - own check ``make clock-tree``
   * - SRAM clock pin slew at TT
     - 60 ps
     - 18.8 ps worst
     - own check ``make clock-tree``
   * - Clock gating
     - 97% of the flops behind a gate
     - 97.3% of 11,366 flops
     - own check ``make clock-gate-share``
   * - SLVT share of cells
     - 28% at most
     - 0.67% of 74,908 cells
     - own check ``make vt-share``
   * - Coverage, lines and branches
     - 90%
     - 98.6% and 96.8%
     - ``coverage``
   * - Mutants caught, all and control
     - 85% and 70%
     - 90% and 85%
     - ``mutants``
   * - Bench on the synthesized and final netlists
     - Every run
     - 24 of 24
     - ``gatesim``
   * - Timing models against sign-off, every port group, both modes, every
       corner
     - At most 2 ps more and 15 ps less slack than sign-off, ``clk``
       insertion within 5 ps of the mean arrival
     - -5.6 ps most pessimistic (``hresetn`` hold at SS), +0.4 ps most
       optimistic (``ahb_*`` outputs hold at FF); insertion plus the pin's
       arrival within 3.4 ps of the mean arrival
     - ``make b2-release-views``

Open items and known weaknesses
===============================

The README lists what remains open for both products. For the derivative:

- It has no flatness floor (release 1.3's change).
- The worst hold margin is +10.3 ps at FF, on a register path into a scan
  input, which the repair margins and the ECO stage's resized clock buffers
  set.
- The worst static IR drop rose from 1.69% to 1.84% against release 1.0, by a
  store SRAM's clock leaf buffer; it meets the 2.4% limit, and 2.30% at 1.25
  times the power meets 3%.
- The case error_sum is a clean 1,024-point packet with the LTF scaled down.
  The noisy QPSK packet measured 32 times that showed the clip was not made a
  case.
- The spare clusters lie up to 195.4 um from the few logic cells of tiles under
  the floor of 150 cells (median 10.1 um, 95% within 18.1 um).
- DRC runs on 216 of the 1,080 windows a draw. The default draw and seeds 2
  and 11 hold every spare and tie cell and 349 distinct windows (32.3%); the
  rest of the die is checked only by the router.
- The views name the cell ``potomac`` and its libraries as release 1.4's views
  do, so one design can hold only one of the two blocks.
- The ECO stage's centring of the clock insertion ends at +2.9 ps in its own FF
  timing, above its 2 ps aim; the capture and derotator sinks still arrive
  about 10 ps after the rest.
- 117 of the 235 signal pins stand elsewhere along their edge than in release
  1.0 (none changed edge or layer).
- The sign-off equivalence check passed, but 733 of its 36,654 compare points
  rest on 20,000 random cycles rather than a proof.
- Power and IR drop rest on the plan's SRAM power estimates.
