=================
Integration notes
=================

Potomac-VSA is a flat hard block in ASAP7 with 14 SRAM macros inside. Its
outline is 390.744 x 262.170 um. You place it between the front-end, which
drives the capture pins on the west edge, and the measurement processor, which
takes results, AHB-Lite and the interrupt on the north edge. The behavior of
every port is in the interface specification, and the floorplan, clocking and
power grid in the specification.

Every figure below comes from one of two runs of the closure build of commit
5d3c5f3, and each table names its run. The release 1.0 build of commit 603883d
rebuilt the same layout (the same final DEF, by hash) and repeated the sign-off
with the release bars, so the figures hold for the released layout.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Command
     - Figures
   * - Sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
       5d3c5f3 (run record "Closure sign-off")
     - Port slack, power, the IR solution and the parasitics
   * - Views
     - ``make views`` on that build
     - Clock arrival, insertion and skew, scan chains, IR maps at 1.25 times
       power, and the model against the layout

Pins
====

Signal pins lie on M4 on the west edge and on M5 on the north and south edges.
The east edge has no pins. Positions are the pin centers in um along the edge,
from the west end of the north and south edges and from the south end of the
west edge (run Views, from the abstract).

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports
     - Position
   * - West
     - M4
     - ``cap_i[17:0]``, ``cap_q[17:0]``, ``cap_sop``, ``cap_eop``,
       ``cap_valid``, ``cap_ready``
     - 171.7 to 177.0
   * - North
     - M5
     - ``ahb_trans[0]``
     - 78.2
   * - North
     - M5
     - ``irq``, ``ahb_sel``, ``ahb_write``, ``ahb_trans[1]``, ``ahb_size``,
       ``ahb_addr``, ``ahb_wdata``, ``ahb_ready``, ``ahb_readyout``,
       ``ahb_resp``, ``ahb_rdata``
     - 172.8 to 181.4
   * - North
     - M5
     - ``rst_n``, ``hresetn``, ``hclk``
     - 193.2 to 193.4
   * - North
     - M5
     - ``clk``
     - 196.3
   * - North
     - M5
     - ``res_ready``, ``res_valid``, ``res_last``, ``res_data[63:0]``
     - 256.5 to 277.1
   * - South
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - 208.2 to 264.8

VDD and VSS are pins over the whole grid, on M1 to M3 and M5 to M9, with the
M9 straps under the bumps. M8 and M9 carry only supply. The abstract blocks
every layer over the die, because nothing of the top may be routed across the
block.

Port budgets
============

Every port is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF. The clock
uncertainty is 30 ps for setup and 8 ps for hold. The budgets count from the
mean clock arrival at the block's flops, because the front-end and the
measurement processor balance their own flops to it. An input's delay is its
budget plus that arrival, and an output's delay is its budget minus it.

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

The mean clock arrival below resolves the budgets into numbers. It is the
average of the early and late arrival at the flops with the 5% derates, which
is the quantity that the sign-off constraints use (run Views, and the sign-off
run's own figure beside it).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` (ps)
     - ``clk`` at sign-off (ps)
     - ``hclk`` (ps)
     - ``hclk`` at sign-off (ps)
   * - SS
     - 267.3
     - 267.3
     - 107.2
     - 107.2
   * - TT
     - 205.3
     - 205.3
     - 78.2
     - 78.2
   * - FF
     - 172.7
     - 172.7
     - 62.9
     - 62.9

Clocks
======

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, asynchronous to each other.
Both run at 100 MHz in shift. No path crosses between them outside the block's
own synchronizers. The insertion delay of ``clk`` must be at most 350 ps and its
skew at most 80 ps at every corner, over the flops and the SRAM clock pins.

The table gives the latest arrival as insertion delay and the latest late minus
the earliest early arrival as skew, without the derates and from the ``clk`` and
``hclk`` ports driven by BUFx2_ASAP7_75t_R (run Views). The ``clk`` figures
agree within 0.1 ps with the project's clock tree check in the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` insertion (ps)
     - ``clk`` skew (ps)
     - ``hclk`` insertion (ps)
     - ``hclk`` skew (ps)
   * - SS
     - 284.9
     - 33.4
     - 111.9
     - 10.5
   * - TT
     - 220.7
     - 30.0
     - 82.0
     - 8.1
   * - FF
     - 187.3
     - 29.2
     - 66.3
     - 6.8

The clock tree is built from SLVT buffers, which are the block's only SLVT
cells (503 cells, or 0.75% of the placed cells, in the sign-off run's VT share
check). The latest ``clk`` sink is a flop at every corner, according to the
clock tree check in the sign-off run. It is ``tone_store.bus_record[146]`` at SS
and ``derotator.x[3][13]`` at TT and FF. The latest SRAM clock pin arrives at
279.4 ps at SS. The insertion leaves 65.1 ps of room below 350 ps at SS, which
a top can use up if it drives ``clk`` with a much slower driver than
BUFx2_ASAP7_75t_R.

About 97% of the flops sit behind clock gates (10,586 of 10,891 through 25
gates, from the gated-share check in the sign-off run). ``scan_en`` is the test
enable of every gate, so every gate is open in shift.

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
final netlist).

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Chains
     - Flops
     - Clock
     - Inverted at ``scan_out``
   * - 0, 2, 4, 6, 8, 10, 12
     - 719
     - ``clk``
     - Yes
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - 720
     - ``clk``
     - No
   * - 15
     - 98
     - ``hclk``
     - No

The chains hold all 10,891 flops, and the sign-off run's scan flush shifted
through every chain. The macros are outside the chains and have no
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
draws 151.1 mW at TT in functional mode (sign-off run). The SRAM models carry
no access power, so the sign-off run adds 9 mW for each 256x256 and 5 mW for
each 2048x39 at full access to the 2.8 mW that each model gives. These 102 mW
are estimates, and so is every power and IR figure that contains them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Share (sign-off run)
     - mW
   * - Total
     - 151.1
   * - Macros, with the full-access estimates
     - 141.8
   * - Clock network
     - 2.2
   * - Flops
     - 4.0
   * - Logic
     - 3.1

IR drop
-------

The limit is 3% of 0.7 V (21 mV) per rail at 1.25 times the sustained run's
power. Static drop scales with current, so the maps are the sign-off run's IR
solution scaled by 1.25 (run Views). The mean is taken over every cell and SRAM
supply pin.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Worst (mV)
     - Worst (% of 0.7 V)
     - Mean (mV)
   * - VDD
     - 13.81
     - 1.97
     - 2.50
   * - VSS
     - 10.90
     - 1.56
     - 2.61

.. image:: ir_vdd.png
   :width: 100%

.. image:: ir_vss.png
   :width: 100%

The worst VDD drop lies at the clock leaf buffer of the store SRAM
``tone_store.store_sram_0.ram`` at (346.1, 86.1) um, and the worst VSS drop at
the store SRAM ``tone_store.store_sram_1.ram`` at (326.7, 130.2) um. Both
pictures were made by ``make views`` on the closure build of commit 5d3c5f3,
with north up.

In a hierarchy
--------------

The drops of the levels add. The specification shares the limit between the
layer groups as 1.2% for M9 and M8, spreading from the bump footprints, and
1.2% from M7 down, at the sustained run's power, which is 1.5% each at 1.25
times. When a parent grid sits between the bumps and the block, the parent
takes the M9 and M8 share, and its own drop at the block's M9 straps must stay
within 1.5% at 1.25 times the block's power. The block's figures above include
its own M9 and M8, so the room that is actually left for the parent is
3% - 1.97% = 1.03% on VDD and 3% - 1.56% = 1.44% on VSS. The split of the
block's own drop between M9 and M8 and the layers below was not measured,
because the sign-off run writes node voltages at the cell pins only.

Hand-off views
==============

``make views`` writes every view into ``build/potomac/views`` from the final
layout (``11_eco``) and the whole sign-off run in ``build/signoff/potomac``. It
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
   * - ``potomac.lef``
     - Abstract with the outline, signal pins and layers, VDD and VSS over the
       whole grid, and obstructions over the die on M1 to M9
     - Pins equal the netlist's ports, signal pins on M1 to M7, VDD and VSS on
       M9, outline equal to sign-off's, and read in the timer
   * - ``potomac_SS.lib``, ``_TT``, ``_FF``
     - Timing model of the functional mode, written from constraints without
       port drivers, with the clock insertion as clock tree path arcs
     - Read in the timer with the abstract under a top that holds the block
       alone, which is linked and timed at every corner
   * - ``potomac.v``
     - Scan-inserted final netlist
     - Its ports are compared with the abstract
   * - ``potomac_scan_chains.txt``
     - Every chain's flops in shift order, its clock and inversion
     - Traced in the final netlist and compared with the stitching's lengths
       and end flops, and the flop count with sign-off's
   * - ``potomac_SS.spef``, ``_TT``, ``_FF``
     - The sign-off run's extraction. ASAP7 has one set of RC rules, so the
       three files are equal
     - Read by the views stage, after its design name and the sign-off
       report's hash of the final DEF are checked
   * - ``func_SS.sdc`` and the other five
     - The mode's constraints with the mean clock arrival of the corner written
       in as numbers, so that you need no sign-off helper
     - No helper call is left, and each file is read by the timer over the
       model at its corner
   * - ``ir_vdd.png``, ``ir_vss.png``, ``ir_drop.tsv``
     - IR maps and figures at 1.25 times the sustained run's power
     - Generated from the sign-off run's IR solution

Model against layout
--------------------

The views check times the ports of the model under a top with the corner's
resolved constraints and compares the result with the sign-off run. Insertion is
the model's ``clk`` clock tree path at the slew of a BUFx2_ASAP7_75t_R, as the
mean of its min and max arcs (run Views against the sign-off run, ps).

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Corner
     - Model insertion
     - Layout mean arrival
     - Model worst setup
     - Sign-off worst port setup
     - Model worst hold
     - Sign-off worst port hold
   * - SS
     - 252.1
     - 267.3
     - 135.9
     - 114.6
     - 46.5
     - 36.4
   * - TT
     - 195.2
     - 205.3
     - 265.0
     - 248.9
     - 26.1
     - 19.1
   * - FF
     - 165.2
     - 172.7
     - 312.2
     - 298.6
     - 17.6
     - 12.3

The model reads more slack at the ports than flat sign-off at every corner.
The difference is largest at SS, with 21.3 ps of setup and 10.1 ps of hold. Its
cause was not traced. Keep that margin at the top, or time the ports flat with
the netlist and the parasitics.

Known limits
============

* The SRAM masters have no layout in the kit, so the GDS holds them as empty
  cells and the layout's DRC and LVS treat them as black boxes.
* The SRAMs have one typical timing view for every corner and no power data of
  their own, so every timing figure through a macro and every power and IR
  figure is an estimate.
* The Liberty models are optimistic against the sign-off run by up to about
  21 ps of port setup and 10 ps of port hold, both at SS (135.9 against
  114.6 ps of setup and 46.5 against 36.4 ps of hold).
* The timing models cover the functional mode only. They leave out path
  exceptions with ``-through`` or ``-to``, so ``hresetn`` is timed there as a
  one-cycle path, which is pessimistic.
* The views are read from the final database, which the content check does not
  hash. It is tied to the checked DEF only because the same layout stage writes
  both.
* The sign-off run's DRC covered 216 of the die's 1,080 windows.
