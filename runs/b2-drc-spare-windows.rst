Derivative: DRC windows over the spare cells
============================================

The drc check draws 216 of the die's 1,080 windows of 10 um, so one draw leaves
most spare clusters without a rule check beyond the router's. On the
derivative's final layout (``build/potomac_b2/11_eco.gds`` of the build of
commit 53342d4, the same by hash as the release clone's), further draws ran
with their own output folders::

    signoff run signoff/potomac_b2.toml -j 2 --only drc --seed N --out build/signoff/b2-drc-seedN

The cells to cover are the 2,322 spare and tie cells (``spare_*``, 54
clusters). ``scripts/drc_cells.py`` counts a cell as drawn when a window holds
its boundary shape, and exits 1 while any cell is in no drawn window.

Choice of seeds
---------------

Runs of seeds 2 to 30 were started and stopped once they had written their 216
windows, before any rule ran, and the windows were read for the spare cells
that they hold. After the default draw of the whole run, which held 2,024 of
the cells, seed 29 held 294 of the 298 left, seed 4 three of the last four and
seed 14 the last one (``spare_c52_15_nand2``). These three ran in full. The
previews of several seeds side by side filled the disk once (each keeps a copy
of the layout and its windows), which stopped the whole sign-off run beside
them; they were then run two at a time and their folders removed after
reading. The previews are not kept.

Draws
-----

::

    $PYTHON_EXE scripts/drc_cells.py --def build/potomac_b2/11_eco.def --name 'spare_*' \
        build/signoff/potomac_b2/drc build/signoff/b2-drc-seed29/drc \
        build/signoff/b2-drc-seed4/drc build/signoff/b2-drc-seed14/drc

    drc_cells: following 2322 cells of build/potomac_b2/11_eco.def
    drc_cells: build/signoff/potomac_b2/drc: 216 windows, 87 hold followed cells, 2024 cells drawn, 2024 new, 2024 of 2322 so far
    drc_cells: build/signoff/b2-drc-seed29/drc: 216 windows, 89 hold followed cells, 2112 cells drawn, 294 new, 2318 of 2322 so far
    drc_cells: build/signoff/b2-drc-seed4/drc: 216 windows, 87 hold followed cells, 1976 cells drawn, 3 new, 2321 of 2322 so far
    drc_cells: build/signoff/b2-drc-seed14/drc: 216 windows, 87 hold followed cells, 2042 cells drawn, 1 new, 2322 of 2322 so far
    drc_cells: 0 followed cells in no drawn window

With the default draw and seed 29 alone the script fails, with four cells
left (``spare_c19_02_tielo``, ``spare_c31_11_buf``, ``spare_c34_11_buf``,
``spare_c52_15_nand2``). ``scripts/drc_windows.py`` counts 388 distinct
windows of the 1,080 (35.9%) in the four draws.

.. list-table::
   :header-rows: 1

   * - Draw
     - Markers beyond the stock rules
     - Stock markers, not judged
     - Time (s)
   * - Default (whole run with ``--record``, ``-j 8``)
     - 0
     - 148,931
     - 2,136
   * - Seed 29 (``-j 2``)
     - 0
     - 149,434
     - 3,623
   * - Seed 4 (``-j 2``)
     - 0
     - 152,286
     - 3,591
   * - Seed 14 (``-j 2``)
     - 0
     - 149,386
     - 3,654

Every draw passed. Four draws of the ten allowed covered every spare and tie
cell. The other 692 windows of the die had no rule check beyond the router's.
