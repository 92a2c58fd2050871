=========================
Potomac-VSA release 1.4
=========================

Release 1.4 is release 1.3's function with summary word 3 made the exact error
power sum of the last pass for every legal input. The change adds 12 flops, so
the block is laid out anew from its RTL by the release's scripts, with the same
outline, pin edges, grid, limits and spare cell kit.

Change
======

In release 1.3 the per-tone unit clips each data symbol's error sum at
2^40 - 1 (in word 3's unit, grid^2 x 2^-16), and the summary keeps 46 bits of
the pass's total. A symbol's sum passes 2^40 when the equalized tones lie far
from the grid, such as QPSK with EQ_GAIN far above the value that maps it onto
the grid, or 4096-QAM at 4,096 points with about five times that gain. Word 3
then reads low with the saturation flag clear, and so does the EVM that you
form from it.

From release 1.4 each symbol's sum reaches the summary in all 46 bits (a data
tone's power is under 2^33 and a symbol holds at most 4,096 tones), and the
summary keeps the total in 52 bits, which hold 64 such symbols. Word 3 is the
total with 12 zero bits above it (specification, Exact error sum). Every other
summary word, store field, cycle count and port behaves as in release 1.3.

The RTL change is ``eco/exact_error.patch`` in ``tone``, ``summary`` and the
top, on the copy of release 1.3's RTL. The testbench change is
``eco/exact_error_bench.patch``, whose run error_sum measures one QPSK data
window 24 times at EQ_GAIN 0x7fff, so that each symbol's sum is 2^41.6 and
word 3 2^46.2, and compares the whole summary (but the cycle count) and the
store exactly. The case is written by ``python3 model/make_cases.py --metal``
into ``eco/floor_cases/``.

Layout
======

The layout is a new run of the release's flow on the patched copy, in
``build/exact``, from synthesis to the timing ECO. Two settings differ from
release 1.0.1's run (``flow/settings/potomac_exact.tcl``):

- The spare cells are placed after legalization and before the clock tree, as
  in the two-butterfly derivative, since no later stage adds them. The layout
  holds 46 clusters of the same kit, 1,978 spare and tie cells.
- The ECO stage brings in the SRAM clock pins that end the tree. While the
  latest SRAM clock pin arrives after the latest flop at SS, the tree buffer
  ahead of its leaf takes the next size. It upsized four BUFx4 ahead of the
  store SRAMs to BUFx6f, which keeps the timing model's clock insertion within
  its 5 ps of the mean arrival.

No cell of release 1.3 is kept, so every mask changes, and the configuration
``signoff/potomac-exact.toml`` has no [frozen] table. The floorplan places the
pins from the netlist, so 120 of the 235 signal pins stand elsewhere along
their edge than in release 1.3 (integration notes, Release 1.4).

What was run
============

``make exact-bench-old-rtl`` ran the new run error_sum on release 1.3's RTL,
where it failed on word 3 alone (0x17FFFFFFFFE8 against the model's
0x4981B381EBE0), as it must. On the patched RTL it passed, with every other
run of the testbench.

The first layout placed the spares before the clock tree and passed a whole
sign-off run, but its timing model's ``clk`` insertion lay 6.2 ps from the
layout's mean arrival at SS, beyond the project's bound of 5 ps, because the
lower store SRAMs' clock pins ended the tree. The ECO stage's balance of the
SRAM clock pins followed, and ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8`` on commit b57a35a rebuilt the layout and ended in SIGNOFF
PASS with 28 checks, with every own check on the final layout (run record
"Release 1.4"). ``make views`` then wrote the views, loaded each back and
compared the models with sign-off within their bounds (insertion 1.1 ps from
the mean arrival), and ``make handoff-docs`` wrote the integration notes'
tables.

The release run followed on a clean clone of the release commit 5171288, with
``build/`` linked to a new, empty folder: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` rebuilt every stage and ended in
SIGNOFF PASS with the release bars, 29 checks with the record check among
them, and every own check. The final DEF, netlist and GDS kept the recorded
run's hashes (``bb8dbe99``, ``3587841c``, ``a2697829``), and ``make views``
and ``make handoff-docs`` passed and left ``git status`` clean. The drc check
also ran alone with seeds 2 and 3 on the recorded run's layout, and found no
marker beyond the stock rules.
On the same clone ``make b2-eco`` rebuilt the two-butterfly derivative's final
DEF, GDS and netlist with their release hashes.


Figures against the targets
===========================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - Release 1.4
     - Release 1.3
   * - Setup, SS, ``func``
     - 1.0 GHz
     - +45.5 ps
     - +31.1 ps
   * - Hold, FF, ``func`` and ``shift``
     - 8 ps uncertainty
     - +7.4 ps
     - +12.2 ps
   * - Scan shift, SS
     - 100 MHz
     - +4.44 ns
     - +4.53 ns
   * - ``clk`` insertion and skew, SS
     - 350 ps, 80 ps
     - 284.4 ps, 47.0 ps
     - 285.0 ps, 33.5 ps
   * - SRAM clock pin slew, TT
     - 60 ps
     - 30.0 ps
     - 25.9 ps
   * - SLVT share
     - 28%
     - 0.77%
     - 0.73%
   * - Gated share
     - 97%
     - 97.2%
     - 97.2%
   * - IR drop, worse rail
     - 2.4%
     - 1.67% (11.68 mV)
     - 1.58%
   * - IR drop at 1.25 times the power, VDD and VSS
     - 3%
     - 2.09%, 1.56%
     - 1.97%, 1.56%
   * - Power, TT
     -
     - 151.2 mW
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
     - 98.6%, 96.8%
     - 98.6%, 96.7%
   * - Mutants, all and control
     - 85%, 70%
     - 93.3%, 85%
     - 93.3%, 85%
   * - Timing models against sign-off
     - +2 ps, -15 ps; insertion 5 ps
     - +0.5 ps, -6.5 ps; 1.1 ps
     - +0.3 ps, -14.5 ps; 1.4 ps
   * - Routing, DRC, LVS
     - no violation
     - passed; DRC on the default draw and seeds 2 and 3
     - passed

Open items and known weaknesses
===============================

Nothing stands in ``signoff/pending``. New in this release:

- The worst hold margin is +7.4 ps at FF, on a path into a scan input of the
  sequencer's CORDIC, against +12.2 ps on release 1.3's layout. It meets the
  limit, which includes the 8 ps uncertainty.
- The pins keep their edges but not their places: 120 of the 235 signal pins
  stand elsewhere along their edge than in release 1.3, because the floorplan
  places them from the netlist.
- The tree builder's skew limit did not change the tree, and the ECO stage
  mends only SRAM clock pins that end the tree. A layout whose flops end it
  unevenly is not mended by it.
- The bench joins flat_floor with error_sum, and ahb with malformed, to keep
  within the twelve runs that the sign-off command takes.
- The drc check draws 216 of the die's 1,080 windows a run. Since every mask
  is new, the die outside the windows of the default draw and seeds 2 and 3
  had no rule check beyond the router's, and those windows were not counted.
- The two-butterfly derivative takes the same change in its own release 1.1
  (``doc/release-b2-1.1.rst``); it has no flatness floor.
- Releases 1.2 and 1.3 are no longer built by ``make signoff`` or CI. Their
  scripts run at commit 8c8ef49.
