DRC windows over the spare cells and the patch of release 1.2
=============================================================

The drc check draws 216 of the die's 1,080 windows of 10 um, so the default
draw of release 1.2's whole run left some spare clusters and patch cells
without a rule check beyond the router's. Further draws ran on the same layout
(``build/eco/13_spares.gds`` of the release build, with the same hashes as the
release clone's), each with its own output folder::

    signoff run signoff/potomac-eco.toml -j 3 --only drc --seed N --out build/signoff/drc12-seedN

The cells to cover are the 2,064 spare and tie cells (``spare_*``, 48
clusters) and the 62 cells that the dead-neighbor patch placed (every cell of
``13_spares.def`` that ``11_eco.def`` of release 1.0.1 lacks). A cell counts as
drawn when a window holds its boundary shape, which every window carries for
each cell that it touches. ``scripts/drc_cells.py`` reads the windows that each
run wrote and counts the cells, and it exits 1 while any cell is in no drawn
window (as it did on seed 2 alone, with 207 cells left)::

    $PYTHON_EXE scripts/drc_cells.py --def build/eco/13_spares.def \
        --before build/potomac/11_eco.def --name 'spare_*' \
        build/signoff/potomac-eco/drc build/signoff/drc12-seed2/drc build/signoff/drc12-seed3/drc

    drc_cells: following 2126 cells of build/eco/13_spares.def
    drc_cells: build/signoff/potomac-eco/drc: 216 windows, 90 hold followed cells, 1946 cells drawn, 1946 new, 1946 of 2126 so far
    drc_cells: build/signoff/drc12-seed2/drc: 216 windows, 90 hold followed cells, 1919 cells drawn, 176 new, 2122 of 2126 so far
    drc_cells: build/signoff/drc12-seed3/drc: 216 windows, 90 hold followed cells, 1879 cells drawn, 4 new, 2126 of 2126 so far
    drc_cells: 0 followed cells in no drawn window

Seed 2 was run first. To pick the next draw, runs of seeds 3 to 30 were
started and stopped once they had written their 216 windows, before any rule
ran, and the windows were read. Seed 3 was the one that held the four cells
still missing (``spare_c*_17_nand4`` and ``_21_nor4`` of a few clusters), so
it ran in full. Three draws then covered every spare cluster and every patch
cell, and no more draws were needed. ``scripts/drc_windows.py`` counts 354
distinct windows of the 1,080 (32.8%) in the three draws.

.. list-table::
   :header-rows: 1

   * - Draw
     - Markers beyond the stock rules
     - Stock markers, not judged
     - Time (s)
   * - Default (release 1.2's whole run, ``-j 8``)
     - 0
     - 144,318
     - 1,845
   * - Seed 2 (``-j 3``)
     - 0
     - 145,764
     - 1,887
   * - Seed 3 (``-j 3``)
     - 0
     - 145,302
     - 1,907

Every draw passed, with no marker beyond the rules that stock blocks break too,
and the GDS held every wire, via, pin and cell of the database.

Not checked
-----------

726 of the 1,080 windows (67.2%) were in none of the three draws, and the
SRAMs are black boxes in every window. The stock markers were counted, not
read.
