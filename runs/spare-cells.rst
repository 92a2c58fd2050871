Spare cells for metal-only fixes
================================

Release 1.1 has no spare cells, so a fix after tape-out would need new base
layers. Release 1.2 adds them to the functional ECO's routed layout in a stage
of its own, ``make eco-spares``, which reads ``build/eco/12_eco.odb`` and
writes ``13_spares``. The specification (Spare cells) gives the types, the
count and the placement, and the ECO's notes ("Functional ECO of release
1.0.1", Spare cells and metal-only fixes) how a metal-only fix takes the
spares.

``make eco-spares`` first built the functional ECO with the whole-cone patch,
from the release 1.0.1 database and parasitics of another build of release
1.1 (``ECO_RELEASE_DIR`` and ``ECO_RELEASE_PARASITICS``). Its ``12_eco``
equals, byte for byte, the one that the other build wrote, and its DEF has the
hash of release 1.1's (``8bb56409...``). The whole sign-off run of that
build's ECO layout (SIGNOFF PASS, same DEF by hash) gives the figures before
the change.

Final kit
---------

At commit e318389 each cluster holds 37 LVT cells, every type of the minimal
patch among them, and the spares make up 2.5% of the logic cells. The stage
took 33 s at four threads:

::

    Spares: 67550 logic cells, 37 spare cells a cluster, 46 clusters for 2.5%
    Spares: 49 clusters in 30 tiles
    Spares: 1 inputs tied high by 1 and 100 tied low by 5 tie cells a cluster
    Spares: nearest cluster of a logic cell, Manhattan: median 9.8 um, 95% 17.9 um, largest 67.5 um
    Spares: 2107 cells in 49 clusters, 2289 fill cells of 302.7 um^2 removed (...)
    Spares: no released cell moved
    Spares: 2107 spare cells, 3.12% of 67550 logic cells, 229.3 um^2
    Spares: utilization 52.97% before, 53.20% after
    Spares: 13_spares_before setup 41.9 ps, hold 11.8 ps
    Spares: 13_spares setup 41.6 ps, hold 11.8 ps

The 49 clusters hold 1,813 spares (2.68% of the logic cells) and 294 tie
cells. By the unit with most registers within 32 um of a cluster, 24 serve the
per-tone unit, 9 the FFT, 6 the derotator, 5 the sequencer, 3 the registers
and 2 the summary. A cluster's window grew to between 6 and 16 um. The 2,289
fill cells that the spares replace are listed in
``reports/13_spares_fillers.txt``: 1,588 decaps and 701 fillers, 302.7 um^2
against 229.3 um^2 of spares, and the gaps are filled with fillers. The
router's first pass left 217 violations, and its sixth none.

.. image:: ../doc/spares.png

The spare cells alone over the SRAMs (``make eco-spares-image``, which keeps
the macros and the spares of ``13_spares.def`` and draws them without wiring).

``signoff run signoff/potomac-eco.toml -j 4 --only
frozen,equiv,placement,routing,electrical,clocks,slack --out
build/signoff/spares-3`` at commit e318389 passed all seven checks:

::

    PASS  frozen       7 of 7 items passed, 166 s
            note: clock_tree: frozen.except allows 49 changes
            note: logic: frozen.except allows 85 changes
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  routing      6 of 6 items passed, 538 s
    PASS  clocks       16 of 16 items passed, 675 s
    figures: die_area_um2=1.0244e+05 core_area_um2=99431 cell_area_um2=10157 wire_length_um=6.9883e+05 period_ns=1 setup_slack_ns=0.054136 hold_slack_ns=0.012213

The frozen check keeps the ports, pins, pin order, outline, clock tree and
logic against release 1.0.1's ``11_eco.def``, with ``spare_*`` on the except
list. Its figures are cells_added 3,694 (the ECO's 1,587 and the 2,107 spares), cells_removed 709 (the old cones), cells_resized 0, cells_moved 0 and nets_rerouted 3,543. The fill removed does not count as a removed
cell. The placement key stays out of the table, because the ECO's old cones
are removed. The changes that the clock tree allows are the spare flops,
whose clocks are tied.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``12_eco``, whole run)
     - First kit (``spares-1``)
     - Final kit (``spares-3``)
   * - Clusters, spares and tie cells
     -
     - 46, 1,426 and 230
     - 49, 1,813 and 294
   * - Setup at SS, ``func``
     - +54.5 ps
     - +54.2 ps
     - +54.1 ps
   * - Hold at FF
     - +12.2 ps
     - +12.2 ps
     - +12.2 ps
   * - Cell area (sign-off)
     - 9,927.5 um^2
     - 10,113.3 um^2
     - 10,156.8 um^2
   * - Wire length
     - 695,536 um
     - 697,850 um
     - 698,832 um
   * - Placed cells and utilization (sign-off)
     - 67,550, 53.08%
     - 69,206, 53.27%
     - 69,657, 53.31%
   * - Utilization, cells, taps and macros over the core (stage log)
     - 52.97%
     - 53.15%
     - 53.20%
   * - Frozen: cells added, removed, moved; nets rerouted
     -
     - 3,243, 709, 0; 3,453
     - 3,694, 709, 0; 3,543
   * - Router violations
     - 0
     - 0
     - 0

The spares touch no timed path, yet setup at SS read 0.35 ps less with the
first kit and 0.38 ps less with the final one. The router moves the wires of released nets beside the new pins,
and the new tie nets run beside old wires; the loss was not traced to one
net. Hold is unchanged.

No sign-off check rejected a spare flop with tied inputs. On a trial on
release 1.0.1's own ``11_eco`` layout (45 clusters of the first kit, a scratch
configuration with the release's synthesized netlist), the structure,
crossings and constrained checks passed with them as well.

First kit
---------

The first kit, at commit 30c135f, was sized before the minimal patch had
landed, from its described form (an OR over 64 bits, in OR4 and NOR4 gates):
31 cells a cluster, gates in RVT and buffers and inverters in LVT, 2% of the
logic cells. The minimal patch then came out as 37 AND4x1 and 13 other cells,
all LVT after repair (run record "Minimal patch for the dead-neighbor ECO"),
and AND4x1, AND4x2, AND3x2, AO22x2, OA21x2, BUFx3 and BUFx6f were missing
from the kit. Commit e318389 added them, made every spare LVT and raised the
share to 2.5%.

On the first kit, a scratch copy of the configuration that judged
``13_spares`` against ``12_eco`` with ``keep = ["placement", "logic",
"clock_tree"]`` and ``spare_*`` excepted passed (``--only frozen``), with
cells_added 1,656, cells_removed 0, cells_moved 0 and nets_rerouted 368: the
230 tie nets and 138 released nets whose wires the router moved. So the fill
does not stop the placement key, and the spares keep every cell of the ECO's
layout in place. A second run of the script on a copy of the same database
wrote the same DEF and GDS by hash (``675e7e6b...`` and ``73edd289...``).

``signoff run signoff/potomac-eco.toml -j 4 --only decks,grid --out
build/signoff/spares-2`` passed the layout rules on the first kit:

::

    PASS  grid         7 of 7 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 172 s
    PASS  drc          3 of 3 items passed, 1811 s
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
            note: 146585 markers lie in 17 rules that stock blocks break too, and are not judged

The drawn windows held 1,549 of the 1,656 spare cells, by the extent of each
window's GDS: 40 clusters wholly, 4 in part and 2 not at all. The stock
markers rose from 145,259 in the whole run before to 146,585.

Own checks
----------

The own checks ran with the commands that ``make signoff`` uses, on
``12_eco`` and on ``13_spares``. The clock-tree check read the parasitics of
the whole run before, and those of ``build/signoff/spares-3`` after.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``12_eco``)
     - After (``13_spares``, final kit)
   * - SLVT share
     - 0.74% of 67,550 cells
     - 0.72% of 69,657 cells, 2,107 spares counted (all LVT)
   * - Clock gate share
     - 97.2% of 10,891 flops
     - 97.2% of 10,891 flops, 49 spare flops with a tied clock left out
   * - Scan flush
     - pass, 10,891 flops shifted
     - pass, 10,891 flops shifted, 49 spare flops on no chain
   * - Reset from all X (netlist)
     - pass
     - pass
   * - ``clk`` insertion and skew, SS, TT, FF
     - 285.2 and 33.7, 220.8 and 30.0, 187.3 and 29.3 ps
     - 285.3 and 33.8, 220.8 and 30.0, 187.3 and 29.2 ps, 49 spare flops
       outside the tree
   * - SRAM clock pin slew at TT
     - 25.9 ps
     - 25.9 ps

Without the change, the scan flush and the clock gate share failed on the
first kit's ``13_spares``:

::

    scan_shift_check: the chains hold 10891 flops and the netlist 10937
    clock_gate_share: FAIL: the clock of spare_c00_35_dffasrhqn cannot be traced past net spare_c00_low3

``scripts/spare_bad_inputs.tcl`` writes two bad layouts from ``13_spares``:
one spare flop put at the head of chain 0 with its clock on that chain's
first flop's clock net, and a spare with a decap's master. Each changed check
failed on them (first kit, commit 30c135f):

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Scan flush
     - spare flop on chain 0
     - "chain 0: scan_out[0] does not follow scan_in[0] after 719 shifts", exit 1
   * - Clock gate share
     - spare flop on chain 0
     - "spare flop spare_c00_35_dffasrhqn has its clock on net
       clknet_leaf_5__013195_, which no tie cell drives", exit 1
   * - Clock insertion and skew
     - spare flop on chain 0
     - "1 spare flops are clocked by clk", exit 1
   * - SLVT share
     - spare with a decap's master
     - "1 spare cells are left out of the count", exit 1

The floorplan and scan check in CI reads the placed DEF, which holds no spares,
and was not run on ``13_spares``. Its scan part counts SDFH flops only, and the
spare flops are DFFASRHQN.

What stays open
---------------

The layout rules (drc, lvs and grid) passed on the first kit. On the final
kit, whose clusters hold six more cells each, ``signoff run
signoff/potomac-eco.toml -j 4 --only decks,grid --out build/signoff/spares-4``
on the layout of commit e318389 passed grid (7 of 7) and lvs (7 of 7), and
its drc check was stopped unfinished, after about 120 of its 216 windows, at
the end of the working time. The final kit's DRC is therefore not checked.
The cell area grows over the figure in ``runs/signoff.csv`` by more than the
record check's 2%, as the minimal patch's figures already do, so the next
whole run needs ``--record``. Power, IR drop, the gate-level bench and
the views were not run on the layout with spares. The spares were laid on the
whole-cone ECO's layout; on the minimal patch's layout the stage runs the same
way, but its clusters were not seen. The script of a metal-only fix is not
written, because no fix has needed it.

The release run of commit 36c75d0 (run record "Release 1.2") later laid the
final kit on the minimal patch's layout (48 clusters, 2,064 cells) and ran the
ECO's whole sign-off on it with ``--release``. drc (the default 216 windows,
no marker beyond the stock blocks' rules), lvs, grid, power, ir, gatesim and
the record check passed there, as did every own check, and ``make views``
passed on it. The points above stand for the layout of commit e318389.
