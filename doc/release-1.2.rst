=========================
Potomac-VSA release 1.2
=========================

Release 1.2 has the function of release 1.1 and makes the block ready for a
fix in metal after tape-out. The dead-neighbor change is now a small patch at
proven points of the released netlist, spare cells stand in free sites of the
routed layout, and the same commit rebuilds the same files in any folder. The
RTL and the layout scripts of release 1.0.1 stay frozen and still rebuild its
database, and every change is a patch in ``eco/`` or a script on the released
routed database.

Changes since 1.1
=================

Layout
------

- The dead-neighbor patch holds 50 cells (62 after repair's buffers) in place
  of the 1,042 that copied the whole new cones of the 36 slicer error registers
  (1,587 cells added and 709 removed in 1.1). ``make eco-points`` finds the two
  usable flags and the neighbor selects in the released netlist by proof, tests
  each neighbor's estimate for 0 at its own registers, and proves every
  register that the patch reaches equal to the resynthesized RTL before it
  writes the patch. No released cell is removed, moved or resized, and 199 nets
  are routed again (run record "Minimal patch for the dead-neighbor ECO").
- ``make eco-spares`` adds 48 clusters of spare cells to the ECO's routed
  layout, in sites that fill held: NAND, NOR, AND and OR of two to four inputs,
  AOI, OAI, AO22, OA21, XOR, XNOR, buffers, inverters and one flop with reset a
  cluster, every type of the dead-neighbor patch among them. With their tie
  cells they are 2,064 cells, 3.1% of the logic cells. Their inputs are tied,
  their outputs are open, and the flops' clocks are tied low (specification,
  Spare cells; run record "Spare cells for metal-only fixes").
- The ECO's [frozen] table now keeps the placement of every released cell, and
  its except list names the spare cells (``spare_*``) besides the error
  registers.

Build and hand-off
------------------

- The GDS is written without time stamps, the ECO's patch step names no
  folder, and parasitics are keyed without the extraction's date. Builds of
  the same commit in two folders give the same final DEF, GDS, netlist and
  parasitics (run record "Byte-identical builds in any folder").
- ``make handoff-docs`` writes the integration notes' tables of clock arrival,
  insertion, IR drop and the models against sign-off, the README's layout
  picture and the IR maps from the views of the released layout. The views now
  carry the DEF (run record "Hand-off figures from the released views").
- The own checks count the spare cells: the SLVT share and the utilization
  include them, the scan flush, the gated share and the clock tree check leave
  the spare flops out and fail on a spare flop on a chain or in the tree.

Verification
------------

- The ECO's testbench cuts off store reads that the per-tone unit holds for up
  to 26 cycles with a fabric reset, and adds the run reset_fabric_slow at a
  3 ns core clock. The first catches the core not marking a cut-off access as
  abandoned, and the second also the slave not waiting for alignment after a
  fabric reset (run record "Fabric reset over a held store read").
- The model adds each store-sum term with all its fraction bits and rounds
  once, as the hardware does, and the ECO's testbench compares the store's sum
  and image fields exactly (run record "Exact store sums").

Sign-off
========

Release 1.2 is signed off. A clean clone of the release commit 36c75d0, with
``build/`` linked to a new, empty folder, ended ``make signoff
SIGNOFF_FLAGS=--release`` in SIGNOFF PASS with the release bars in both
configurations: ``potomac`` with 29 checks passed and ``potomac-eco`` with 30
(the lock, frozen and record checks among them). The ECO's figures had been
recorded by a ``--record`` run on another build of the same commit. Every own
check passed on both layouts, and ``make views`` passed the views check of both
without rebuilding a layout stage (run record "Release 1.2"). The released
layout gives setup +31.1 ps at SS (+54.5 ps in 1.1, +31.6 ps on release
1.0.1's layout), hold +12.2 ps, 151.1 mW and the same IR drop.

Open items and known weaknesses
===============================

Nothing stands in ``signoff/pending``. The README lists what remains open. New
in this release:

- The points of change are proven with Yosys's SAT solver. The team's
  equivalence tool was not tried for these net-level proofs. It proved the
  whole released netlist equal to the patched RTL in 20 s, but on the unpatched
  netlist it ended inconclusive instead of finding the difference.
- The script of a metal-only fix is described in ``eco/README.rst`` but not
  written, because no fix has needed it.
- Only the default draw of the drc check ran on release 1.2's layout, so not
  every spare cluster was drawn.
- reset_fabric_slow runs the core clock at 3 ns. At the functional clocks the
  slave's missing wait after a fabric reset is hidden by the core's early copy
  of the reset and only changes the number of wait states.
