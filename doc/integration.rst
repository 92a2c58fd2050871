=================
Integration notes
=================

Potomac-VSA is a flat hard block in ASAP7 with 14 SRAM macros inside. It sits
between the front-end, which feeds its capture pins on the west edge, and the
measurement processor, which takes results, AHB and the interrupt on the north
edge. The ports and their behavior are in the interface specification, and the
outline, pin edges and port budgets in the specification.

Hand-off views
==============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Full layout, macros merged
   * - LEF
     - Outline, signal pins, the whole VDD and VSS grid as supply pins, and one
       obstruction over the die on every layer in use, M8 and M9 included
   * - Liberty
     - Timing model at SS, TT and FF, one file a corner
   * - Netlist
     - Scan-inserted netlist (each chain's length and end flops are in the
       layout's scan chain report)
   * - SPEF
     - Extracted parasitics, one file a corner
   * - SDC
     - ``func`` and ``shift`` constraints. They take the port budgets from the
       mean clock arrival through the sign-off command's ``at_mean_arrival``, so
       you need that helper or a fixed latency in its place
   * - IR map
     - Static drop of each rail at the sustained run's power

The SRAM macros have one timing view for every corner and no power data. Timing
through a macro rests on that view and the macro power on the full-access
estimates, so both are estimates in every view above. The timing models leave out path
exceptions with -through or -to, so ``hresetn`` is timed as a one-cycle ``clk``
path there, which is pessimistic.

Clocks
======

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, asynchronous to each other.
Both run at 100 MHz in shift. The block's insertion delay on ``clk`` is at most
350 ps, with at most 80 ps of skew over registers and SRAM clock pins, and the
Liberty model gives the figure of the delivered layout. The front-end and the
measurement processor share ``clk`` and must balance their flops to this
insertion delay, because the port budgets count from the mean clock arrival at
the block's registers. The AHB budgets count the same way from ``hclk``'s mean
arrival. No path crosses between the two clocks outside the block's own
synchronizers.

Resets
======

``rst_n`` may be asserted and released at any time with respect to ``clk``. It
is synchronized inside and must stay low for at least two ``clk`` cycles.
``hresetn`` is the bus's HRESETn, synchronous to ``hclk``, and must stay low for
at least one ``hclk`` cycle. Either reset may be applied alone. Keep both clocks
running while either reset is low and for 16 ``hclk`` cycles after, because
every flop resets synchronously and the crossing realigns through both domains.

Scan
====

The block has 16 chains of SDFH flops, stitched by location. Chains 0 to 14 are
clocked by ``clk`` and chain 15 by ``hclk``. Raise ``scan_en`` for shift.
Every clock gate then passes its clock and every SRAM chip enable is held off,
so the macros keep their contents through shift. SDFH has only an inverted
output, so a chain with an odd number of flops delivers its input inverted. The
netlist lists each chain's length and order. The macros are outside the chains
and have no built-in test. The store can be written and read over AHB, while
the capture buffer and working memories are reached only through a
measurement.

Power
=====

The supply pins are VDD and VSS. Signals use M1 to M7, and M8 and M9 carry the
supply, so nothing else may be routed over the block on M8 or M9. The grid is
built for package bumps on a 50 um grid at (25 + 50i, 25 + 50j) um from the
die's lower-left corner, VDD where i + j is even and VSS where it is odd. Place
the block so that the package grid falls on those points, and every bump lands
on the M9 straps of its own net.

The IR limit is 3% of supply per rail at 1.25 times the sustained run's power,
which is 2.4% at that power. The block spends 1.2% in M9 and M8, spreading from
the bump footprints, and 1.2% from M7 down. When the block sits in a hierarchy,
the drops of the levels add. The level that owns the bumps then takes the M9
and M8 share, and a parent grid between the bumps and the block must keep its
own drop at the block's M9 straps within 1.2% at the sustained run's power. The
IR map shows the block's own drop when fed at its bump points.
