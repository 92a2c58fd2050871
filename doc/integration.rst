=================
Integration notes
=================

Potomac-VSA is a flat hard block in ASAP7 with 14 SRAM macros inside. Its
outline is 390.744 x 262.170 um. You place it between the front-end, which
drives the capture pins on the west edge, and the measurement processor, which
takes results, AHB-Lite and the interrupt on the north edge. The behavior of
every port is in the interface specification, and the floorplan, clocking and
power grid in the specification.

The block of release 1.4 is laid out anew from the RTL of release 1.3 with the
exact error sum of summary word 3 (section Release 1.4). Its outline, pin
edges, port budgets, clocks, resets and scan rules are those of the releases
before it, and its pin positions, clock arrival, scan chains, spare cells and
views are its own.

Every figure below comes from one of three runs, and each table names its run.
The tables marked as generated are written by ``make handoff-docs`` from the
views of release 1.4, so they always match the views in ``build/exact/views``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Command
     - Figures
   * - Sign-off
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of the
       release commit of release 1.4 (run record "Release 1.4")
     - Power, the IR solution, port slack and the parasitics that the views
       read, and the project's own checks
   * - Views
     - ``make views`` on that build
     - Pins, clock arrival, insertion and skew, scan chains, IR maps at 1.25
       times power, and the models against sign-off
   * - Hand-off figures
     - ``make handoff-docs`` on that build
     - The generated tables, the layout picture in the README and the IR maps

Pins
====

Signal pins lie on M4 on the west edge and on M5 on the north and south edges.
The east edge has no pins. Positions are the pin centers in um along the edge,
from the west end of the north and south edges and from the south end of the
west edge (run Views, generated, from the abstract).

.. include:: handoff/pins.rst

VDD and VSS are pins over the whole grid, on M1 to M3 and M5 to M9, with the
M9 straps under the bumps. M8 and M9 carry only supply. The abstract blocks
every layer over the die, because nothing of the top may be routed across the
block.

Port budgets
============

Every port is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF. The clock
uncertainty is 30 ps for setup and 8 ps for hold. The budgets count from the
clock arrival at the block's flops, because the front-end and the measurement
processor balance their own flops to it. An input's delay is its budget plus
that arrival, and an output's delay is its budget minus it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Functional budget (ps)
     - Shift budget (ps)
   * - ``cap_valid``, ``cap_sop``, ``cap_eop``, ``cap_i``, ``cap_q``,
       ``cap_ready``
     - ``clk``
     - 400
     - 400
   * - ``res_ready``, ``res_valid``, ``res_last``, ``res_data``
     - ``clk``
     - 500
     - 500
   * - ``hresetn``, ``ahb_*``
     - ``hclk``
     - 1,000
     - 1,000
   * - ``irq``
     - ``hclk``
     - 1,000
     - 1,000
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 100
     - 5,000
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 100
     - 5,000

The minimum budget is 0 ps on every port. ``rst_n`` is asynchronous and is
bounded by one clock period (1,000 ps in functional mode, 10,000 ps in shift)
without a hold check. In functional mode ``hresetn`` is also bounded by
2,000 ps into ``clk`` registers.

Sign-off measures the arrival at one reference flop, the one whose clock pin
lies nearest the mean arrival over the flops of the clock. The late arrival of
that pin, with the 5% derate, sets every ``-max`` delay and its early arrival
every ``-min`` delay. The resolved constraints of the views hold these numbers,
so you need no sign-off helper. The table gives them beside the mean over the
flops, the average of early and late with the derates, which is the sign-off
run's own figure (run Views, generated).

.. include:: handoff/clock_reference.rst

Clocks
======

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, asynchronous to each other.
Both run at 100 MHz in shift. No path crosses between them outside the block's
own synchronizers. The insertion delay of ``clk`` must be at most 350 ps and its
skew at most 80 ps at every corner, over the flops and the SRAM clock pins.

The table gives the latest arrival as insertion delay and the latest late minus
the earliest early arrival as skew, without the derates and from the ``clk`` and
``hclk`` ports driven by BUFx2_ASAP7_75t_R (run Views, generated). The ``clk``
figures agree within 0.1 ps with the project's clock tree check in the sign-off
run.

.. include:: handoff/clock_insertion.rst

The clock tree is built from SLVT buffers, which are the block's only SLVT
cells (529 cells, or 0.77% of the 68,867 placed cells with the spare cells
counted, in the sign-off run's VT share check). According to the clock tree
check in the sign-off run, the latest ``clk`` sink is the flop
``tone_store.read_tone_delayed`` at SS and TT and the clock pin of
``tone_store.store_sram_2`` at FF, and the earliest is the clock pin of capture
bank 3 at SS and TT. The latest SRAM clock pin arrives at 282.8 ps at SS. The
insertion leaves 65.6 ps of room below 350 ps at SS, which a top can use up if
it drives ``clk`` with a much slower driver than BUFx2_ASAP7_75t_R.

About 97% of the flops sit behind clock gates (10,598 of 10,903 through 25
gates, from the gated-share check in the sign-off run). ``scan_en`` is the test
enable of every gate, so every gate is open in shift. The 46 spare flops have
their clock pins tied low and belong to no clock tree.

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

The block has 16 chains of SDFH flops, stitched by location. Raise ``scan_en``
for shift. Every clock gate then passes its clock, because ``scan_en`` drives
its test enable, and every SRAM chip enable is held off, so the macros keep their contents through shift. SDFH has only an
inverted output and no buffer in a chain inverts, so a chain with an odd number
of flops delivers its input inverted. The chain list of the views gives every
chain's flops in order from ``scan_in`` to ``scan_out`` (run Views, traced in the
final netlist). Chain 15 is clocked by ``hclk`` and every other by ``clk``.

.. include:: handoff/scan_chains.rst

The chains hold every functional flop, and the sign-off run's scan flush
shifted through every chain. The spare flops are on no chain. The macros are
outside the chains and have no
built-in test. The store can be written and read over AHB, while the capture
buffer and the working memories are reached only through a measurement.

Power
=====

Bumps
-----

The grid is built for package bumps on a 50 um grid at (25 + 50i, 25 + 50j) um
from the die's lower-left corner, VDD where i + j is even and VSS where it is
odd. Place the block so that the package grid falls on those points, and every
bump lands on the M9 straps of its own net. Sign-off feeds each rail only at the
M9 strap points under its own bumps, 160 points a rail.

Power at the sustained run
--------------------------

The sustained run (back-to-back 320 MHz 4096-QAM packets with four refit passes)
draws 151.2 mW at TT in functional mode (sign-off run). The SRAM models carry
no access power, so the sign-off run adds 9 mW for each 256x256 and 5 mW for
each 2048x39 at full access to the 2.8 mW that each model gives. These 102 mW
are estimates, and so is every power and IR figure that contains them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Share (sign-off run)
     - mW
   * - Total
     - 151.2
   * - Macros, with the full-access estimates
     - 141.7
   * - Clock network
     - 2.3
   * - Flops
     - 4.0
   * - Logic
     - 3.2

IR drop
-------

The limit is 3% of 0.7 V (21 mV) per rail at 1.25 times the sustained run's
power. Static drop scales with current, so the maps are the sign-off run's IR
solution scaled by 1.25 (run Views, generated). The mean is taken over every
cell and SRAM supply pin.

.. include:: handoff/ir_drop.rst

.. image:: ir_vdd.png
   :width: 100%

.. image:: ir_vss.png
   :width: 100%

VDD is worst at the clock leaf buffer on the top edge of the lower SRAM of the
FFT's west working memory, and VSS by the store SRAMs in the east. The table
gives the supply pin of each worst drop. The pictures are drawn with north up and copied
from the views by ``make handoff-docs``.

In a hierarchy
--------------

The drops of the levels add. The specification shares the limit between the
layer groups as 1.2% for M9 and M8, spreading from the bump footprints, and
1.2% from M7 down, at the sustained run's power, which is 1.5% each at 1.25
times. When a parent grid sits between the bumps and the block, the parent
takes the M9 and M8 share, and its own drop at the block's M9 straps must stay
within 1.5% at 1.25 times the block's power. The block's figures above include
its own M9 and M8, so the room that is actually left for the parent is
3% - 2.09% = 0.91% on VDD and 3% - 1.56% = 1.44% on VSS. The split of the
block's own drop between M9 and M8 and the layers below was not measured,
because the sign-off run writes node voltages at the cell pins only.

Hand-off views
==============

``make views`` writes the views of release 1.4 into ``build/exact/views`` from
its final layout (``11_eco``) and the whole sign-off run in
``build/signoff/potomac-exact``. It
refuses a sign-off run whose report holds another hash of the final DEF or GDS
than the files in the build, and its key covers the content of the parasitics,
the sign-off report and the IR solution, so a new sign-off run remakes the
views. Each corner and mode is timed in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Content and how it is made
     - How it is checked
   * - ``potomac.gds``
     - The final layout with the standard cells merged. The kit ships the two
       SRAM masters without a layout, so you must merge it yourself
     - Loaded in KLayout, one top cell, the outline of the abstract, 6 and 8
       SRAM instances, no other empty cell
   * - ``potomac.def``
     - The final layout's DEF, from which ``make handoff-docs`` draws the
       layout picture
     - Hashed in the sign-off report, like the GDS
   * - ``potomac.lef``
     - Abstract with the outline, signal pins and layers, VDD and VSS over the
       whole grid, and obstructions over the die on M1 to M9
     - Pins equal the netlist's ports, signal pins on M1 to M7, VDD and VSS on
       M9, outline equal to sign-off's, and read in the timer
   * - ``potomac_SS.lib``, ``_TT``, ``_FF``
     - Timing model of the functional mode (library ``potomac_CORNER``, cell
       ``potomac``), written from constraints without port drivers, with the
       clock insertion as clock tree path arcs
     - Read in the timer with the abstract under a top that holds the block
       alone, timed at every corner with the resolved constraints, and each
       port group compared with sign-off
   * - ``potomac_shift_SS.lib``, ``_TT``, ``_FF``
     - Timing model of the shift mode (library ``potomac_shift_CORNER``, the
       same cell), written the same way from the shift constraints
     - As the functional model, with the shift constraints
   * - ``potomac.v``
     - Scan-inserted final netlist
     - Its ports are compared with the abstract
   * - ``potomac_scan_chains.txt``
     - Every chain's flops in shift order, its clock and inversion
     - Traced in the final netlist and compared with the stitching's lengths
       and end flops, and the flop count with sign-off's
   * - ``potomac_SS.spef``, ``_TT``, ``_FF``
     - The sign-off run's extraction without its date line. ASAP7 has one set
       of RC rules, so the three files are equal
     - Read by the views stage, after its design name and the sign-off
       report's hash of the final DEF are checked
   * - ``func_SS.sdc`` and the other five
     - The mode's constraints with the reference flop's early and late arrival
       at the corner written in as numbers, so that you need no sign-off helper
     - No helper call is left, and each file is read by the timer over the
       model at its corner
   * - ``ir_vdd.png``, ``ir_vss.png``, ``ir_drop.tsv``
     - IR maps and figures at 1.25 times the sustained run's power
     - Generated from the sign-off run's IR solution

Models against sign-off
-----------------------

The views check times the ports of each model under a top with the resolved
constraints of its mode and corner, and compares the worst setup and hold slack
of every port group with the sign-off run of the same mode and corner. A group's
slack is the worst over the paths that start at its inputs or end at its
outputs. The model may read at most 2 ps more and 15 ps less than sign-off, and
the check fails beyond either bound (run Views, generated, ps).

.. include:: handoff/models_func.rst

.. include:: handoff/models_shift.rst

.. include:: handoff/models_summary.rst

The largest difference is on the ``cap_*`` inputs' hold at SS, where the model
reads 6.5 ps less (51.2 against 57.7 ps). The model is written in the router's
timer, and the difference was not traced further. ``rst_n`` has no hold check
in either.

``rst_n``, and ``hresetn`` into ``clk`` registers, are bounded by a maximum
delay that ignores clock latency. A Liberty setup arc counts from the clock pin
and so takes the block's insertion off, which such a bound at the top never
adds back. The model therefore gives these arcs as the delay from the pin to the
capturing flop plus its setup time, at every clock slew. Time these pins only
under those bounds, because a bound from a clock edge would read them too
pessimistic by the insertion.

The model's clock tree path on ``clk`` counts from the block's pin. At the top,
add the arrival at the pin behind your own driver, here the constraints'
BUFx2_ASAP7_75t_R (run Views, generated, ps).

.. include:: handoff/model_insertion.rst

Known limits
============

* The SRAM masters have no layout in the kit, so the GDS holds them as empty
  cells and the layout's DRC and LVS treat them as black boxes.
* The SRAMs have one typical timing view for every corner and no power data of
  their own, so every timing figure through a macro and every power and IR
  figure is an estimate.
* The Liberty models read port hold up to 6.5 ps lower than the sign-off run
  (``cap_*`` inputs at SS), because they are written in the router's timer. They
  read no port slack more than 0.5 ps above it.
* The models leave out path exceptions with ``-through`` or ``-to``. No such
  exception reaches a port except ``hresetn``'s bound into ``clk`` registers,
  which its arcs carry as described above.
* The models were compared with sign-off at the ports of the constraints given
  here, with BUFx2_ASAP7_75t_R on every input and 5 fF on every output. Other
  drivers and loads move the port slack through the models' tables, which were
  not compared with a flat run at other values.
* The views are read from the final database, which the content check does not
  hash. It is tied to the checked DEF only because the same layout stage writes
  both.
* The sign-off run's DRC covers 216 of the die's 1,080 windows. The default
  draw and seeds 2 and 3 passed on release 1.4's layout.

Release 1.4
===========

Release 1.4 is a new layout, so you replace every view: the GDS, the DEF, the
abstract, the netlist with its scan chains, the SPEF, the Liberty models and the
resolved constraints. The outline, the pin edges and layers, the supply pins,
the port budgets and the bump map are those of release 1.3. The floorplan places
the pins from the netlist, so 120 of the 235 signal pins stand elsewhere along
their edge than in release 1.3, and the bits of a bus do not keep release 1.3's
order. Take each pin's position from the table in Pins or from the abstract. The
clock arrival at the flops differs, so the front-end and the measurement
processor balance to the figures of Port budgets above, which the resolved
constraints hold. The scan chains hold 10,903 flops, 12 more than release 1.3's,
in the chain lengths of the generated table.

The function change is in summary word 3 alone. It is now the exact error sum
of the last pass and can use 52 bits, where release 1.3 kept 46 and clipped
each data symbol at 2^40 - 1. Read word 3 as a 64-bit unsigned value. The EVM
formula of the interface specification is unchanged, and it now holds also for
packets whose symbols pass 2^40 (interface specification, Result stream).

The 46 clusters of spare cells are placed with the standard cells, before the
clock tree, as in the two-butterfly derivative. Their inputs are tied, their
outputs are open and the spare flops' clocks are tied low. They are
dont_touch, so a metal-only fix must clear that on the spares and tie nets that
it uses ("Functional ECO of release 1.0.1", Spare cells and metal-only fixes).

Flat 0 keeps release 1.3's meaning: a populated tone reads flat 0 exactly when
its channel estimate is 0, so you can take it as a dead tone without reading
its coefficient (interface specification, Dead tones).

Two-butterfly derivative
========================

The derivative ``potomac_b2`` is release 1.2's function with release 1.4's
exact error sum and two butterflies in the FFT. Its ports, clocks, modes,
constraints, port budgets, resets and scan rules are those of release 1.2, and so are the supply pins, the obstructions
and the cell name ``potomac`` in every view. If you have placed release 1.2, you
place the derivative the same way, with its own outline, pin positions, clock
arrival and scan chains. This section gives those, and everything that it does
not mention is as described above (specification, Two-butterfly derivative).

The derivative is released as "Two-butterfly derivative release 1.1"
(release notes ``doc/release-b2-1.1.rst``) from commit 3c4701c, whose release
run rebuilt the layout of the recorded run on the build of commit eb3c476 by
hash. Its generated tables are written by ``make handoff-docs-b2``
into ``doc/handoff_b2/`` from the views in ``build/potomac_b2/views``, and each
names those views by the hash of their GDS. ``make b2-release-views`` writes
the same views as ``make views`` from the derivative's final layout
(``11_eco``) and its whole sign-off run in ``build/signoff/potomac_b2``, and
loads each back with the same check. The figures in the text come from the
release run (run record "Two-butterfly derivative release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Command
     - Figures
   * - Sign-off
     - ``make b2-signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
       3c4701c (the same layout by hash as the recorded run on eb3c476)
     - Power, the IR solution, port slack and the parasitics that the views
       read, the cycle counts, and the project's own checks
   * - Views
     - ``make b2-release-views`` on that build, from the layout whose GDS hash
       the sign-off report holds
     - Pins, clock arrival, insertion and skew, scan chains, IR maps at 1.25
       times power, and the models against sign-off
   * - Hand-off figures
     - ``make handoff-docs-b2`` on those views
     - The tables in ``doc/handoff_b2/``, the layout picture
       ``doc/layout_b2.png`` and the IR maps

Outline and pins
----------------

The derivative's die is 3.834 um wider and 2.430 um taller than release
1.2's, and the first lines below give its outline from the abstract. Every pin
keeps its edge and layer, but the positions differ from release 1.2's along
every edge, and the bits of a bus do not lie in order. Take each pin's position
from the second table below or from the abstract. Positions are measured as in
release 1.2's table, from the west end of the north and south edges and from
the south end of the west edge (run Views, generated).

.. include:: handoff_b2/pins.rst

Supply
------

The derivative uses release 1.2's bump map and grid. The bumps lie at
(25 + 50i, 25 + 50j) um from the die's lower-left corner, 8 x 5 of them, VDD
where i + j is even and VSS where it is odd, and every bump lands on the M9
straps of its own net. The extra width and height hold no bump. Sign-off feeds
each rail at the same 160 M9 strap points as release 1.2's, because
``signoff/potomac_b2.power_sources.toml`` equals ``signoff/power_sources.toml``.

Clock arrival
-------------

The front-end and the measurement processor balance their flops to the block's
clock arrival, as for release 1.2. The derivative's arrival is not release
1.2's, so balance to the figures below, which the resolved constraints of its
views hold. Sign-off sets every port delay from the reference flop's early and
late arrival (run Views, generated).

.. include:: handoff_b2/clock_reference.rst

Insertion delay and skew are taken as for release 1.2 (run Views, generated).
The ``clk`` figures agree within 0.1 ps with the project's clock tree check in
the sign-off run.

.. include:: handoff_b2/clock_insertion.rst

At the top, add the arrival at the ``clk`` pin behind your own driver to the
model's clock tree path (run Views, generated, ps).

.. include:: handoff_b2/model_insertion.rst

Scan
----

The derivative has 16 chains stitched by location, with the same ports, rules
and clocks as release 1.2. The ``clk`` chains are longer, so the chains that
deliver their input inverted are not the same (run Views, traced in the final
netlist). The spare flops are on no chain.

.. include:: handoff_b2/scan_chains.rst

Power and IR drop
-----------------

The sustained run at two butterflies draws 154.0 mW at TT in functional mode,
of which 141.9 mW are the SRAMs' estimates, against 151.1 mW for release 1.2.
The worse rail drops 12.89 mV (1.84%) at that power. The grid is release 1.2's
with no strap added. The limit and the scaling by 1.25 are those of release
1.2 (run Views, generated).

.. include:: handoff_b2/ir_drop.rst

.. image:: ir_vdd_b2.png
   :width: 100%

.. image:: ir_vss_b2.png
   :width: 100%

The table gives the place of each rail's worst drop. In a hierarchy, the room
that is left for a parent grid is 3% less the block's own figure in the table.

Throughput
----------

The second butterfly halves the FFT's stage time, while replay and the per-tone
sweeps keep their length, so a packet gains less than a symbol. The figures are
the sustained run's at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2
     - Derivative
   * - Cycles per 4,096-point data symbol
     - 32,983
     - 20,695
   * - Symbol cycles over 8,192 + 24,576 / B (limit 1.02)
     - 1.0066
     - 1.0105
   * - Cycles per four-pass packet, from one summary to the next
     - 345,908
     - 225,076

Changes from release 1.2
------------------------

The core is 3.834 um wider than release 1.2's, and all of that width goes to
the butterfly channel between the FFT SRAM columns, which is 63.834 um wide.
The channel holds both butterflies, their twiddle tables and the word
registers that they share, and every M5 and M6 strap pair of the grid crosses
it, as in release 1.2. The second butterfly adds 715 um^2 of cells there and
the wider channel 653 um^2 of rows, so the channel's density stays near
release 1.2's (specification, Two-butterfly derivative). The channel is the
tightest place of the layout, and no other bay held congestion that called for
the width. The scan pins in its south edge and the clock trunk's tap above it
move with it.

The six capture SRAMs stand flipped top to bottom (R180 and MX), so that their
data pins, at the top, face the capture logic in the strip above them. Their
clock pins then lie at the bottom, where release 1.2 has no rows, so the SRAMs
are lifted by 16 rows (4.32 um), and the rows under them hold the leaf buffers
of those clock pins. At placement the capture SRAM nets took 43% less wire
(35,711 against 62,311 um of half-perimeter), and the worst slack into and out
of the SRAMs rose (run record "Two-butterfly derivative: first synthesis and
floorplan"). The clock reaches those six pins from a tap of their own under
the bay, beside their leaf buffers, and the rest of the bay from the tap above
it (run record "Two-butterfly derivative release 1.1").

The spare cells are placed with the standard cells, after legalization and
before the clock tree, where release 1.2 added its 48 clusters to the routed
layout. The derivative's RTL was final before its first layout, so the spares
count in the outline from the start, and the clock tree, repair and router
build around them. The layout holds 50 clusters, 2,150 spare and tie cells,
with the same kit and density rule. As in release 1.2 their inputs are tied,
their outputs are open and the spare flops' clocks are tied low. They are
dont_touch, so a metal-only fix must clear that on the spares and tie nets it
uses ("Functional ECO of release 1.0.1", Spare cells and metal-only fixes).

Changes from the derivative's release 1.0
-----------------------------------------

Release 1.1 is a new layout, so you replace every view: the GDS, the DEF, the
abstract, the netlist with its scan chains, the SPEF, the Liberty models and
the resolved constraints. The outline, the pin edges and layers, the supply
pins, the port budgets and the bump map are those of release 1.0. The
floorplan places the pins from the netlist, so 117 of the 235 signal pins stand
elsewhere along their edge than in release 1.0; take each pin's position from
the table in Outline and pins or from the abstract. The clock arrival differs
(Clock arrival above), and the scan chains hold 11,366 flops, 12 more than
release 1.0's. The layout holds 50 clusters of spare cells, 2,150 spare and tie
cells, placed anew.

The function change is in summary word 3 alone, as in release 1.4: it is the
exact error sum of the last pass and can use 52 bits, where release 1.0 kept
46 and clipped each data symbol at 2^40 - 1. Read word 3 as a 64-bit unsigned
value (interface specification, Result stream).

Timing models
-------------

The views check compares the derivative's models with its sign-off run under
the bounds of release 1.2 (run Views, generated, ps).

.. include:: handoff_b2/models_func.rst

.. include:: handoff_b2/models_shift.rst

.. include:: handoff_b2/models_summary.rst

Known limits of the derivative
------------------------------

* Its worst hold margin is +10.3 ps at FF, on a path inside the block into a
  scan input, about 1.9 ps less than on release 1.2's layout. The capture and
  result inputs keep +27.9 ps (run record "Two-butterfly derivative release
  1.1").
* Its views name the cell ``potomac`` and the libraries ``potomac_SS``,
  ``potomac_TT`` and ``potomac_FF`` (``potomac_shift_*`` in shift), as release
  1.2's do, so one design can hold only one of the two blocks.
* DRC is drawn on 216 of the die's 1,080 windows a run. The default draw and
  seeds 29, 4 and 14 hold every one of the 2,322 spare and tie cells (run
  record "Derivative: DRC windows over the spare cells").
* It has no flatness floor (release 1.3's change), so flat 0 does not tell a
  dead tone from a weak one there; read the coefficient as for release 1.2.
* The other limits of the release listed above apply as well.
