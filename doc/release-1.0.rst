=========================
Potomac-VSA release 1.0
=========================

Release 1.0 is the first hand-off of Potomac-VSA to chip integration: the
802.11ax/be transmit analyzer, hardened flat in ASAP7 at 1.0 GHz with 14 SRAMs,
with its RTL, testbench, constraints, layout flow, sign-off configuration and
hand-off views. The integration notes tell you how to place and connect it.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, frozen at commit c486302
     - ``rtl/``
   * - Testbench, reference model and cases
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints, ``func`` and ``shift``
     - ``constraints/``
   * - Layout flow, one script a stage
     - ``flow/``, with the tool commands in ``tools/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, scan
       netlist and chains, SPEF, resolved SDC, IR maps
     - ``make views`` after ``make signoff``, in ``build/potomac/views``
   * - Specification, interface, integration notes, design review
     - ``doc/``

Changes since the first full pass
=================================

- Every register group that holds its value on most cycles is behind a clock
  gate, 97.2% of the flops against 79.5% before.
- The FFT's halving rounds half to even, which removes the coherent DC offset
  that set the floor of the center-tone (LO leakage) reading.
- The refit times windows from their centres, so a 2x-LTF packet converges one
  pass sooner.
- Capture and the derotator are held above the capture SRAMs by a placement
  region.
- The clock trunk ends in a tap above each bay of SRAMs, and the tree's buffers
  are SLVT.
- ``make signoff`` fails on a failed or unreadable sign-off run.
- ``make views`` keys its inputs on content and loads every view back.

Sign-off
========

Release 1.0 is signed off. A clean clone of the release commit 603883d, with
``build/`` linked to a new, empty folder, ended ``make signoff
SIGNOFF_FLAGS=--release`` in SIGNOFF PASS with the release bars: 28 checks
passed, the record check held every figure to the closure build's, and lock,
frozen, antenna, rebuilt, levels and faults had nothing to judge. ``make
views`` then built every view and loaded each back. The sign-off command
refuses ``--release`` and ``--record`` in one run, so the closure build wrote
the record first.

The closure build of commit 5d3c5f3 (a clean clone with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record``) ended in SIGNOFF PASS with 27 checks
passed, and every own check passed: reset X on the RTL and the final netlist,
scan flush through all 16 chains, ``clk`` insertion 284.9 ps and skew 33.4 ps at
SS (350 ps and 80 ps allowed), SLVT share 0.75%, gated share 97.2%. Setup is
+31.6 ps at SS and hold +12.2 ps at FF. The README gives every target against
its figure, and runs/ keeps the records.

Open items and known weaknesses
===============================

Nothing stands in ``signoff/pending``. The README lists what remains open, in
short:

- Five draws of the drc check covered 439 of the 1,080 windows of 10 um, with
  no violation.
- Mutants of a run with ``--seed 1``, which is not the default draw, are caught
  at 83.3% in all logic, under the 85% bar, and its survivors were not
  analysed. Seeds 2 to 5 pass.
- The store comparison allows one LSB of the reciprocal, so mutants inside it
  survive.
- The RTL and the model disagree on a populated tone whose channel estimate is
  exactly 0, which no case holds.
- Power and IR drop rest on the plan's SRAM power estimates.
- The Liberty models are up to 21 ps optimistic on port setup at SS and cover
  the functional mode only.
