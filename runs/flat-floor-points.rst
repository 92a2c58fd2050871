Release 1.3 points
==================

Release 1.3 floors the flatness of a populated tone at 1 when its channel
estimate is not exactly 0, in the store's flat field and in the tone's term of
summary words 9 and 10. It is a metal-only fix, so the change must be made in
release 1.2's final netlist with the spare cells that ``make eco-spares``
placed. ``make metal-points`` finds where the change enters that netlist,
proves those nets, and writes the patch that the fix's layout stage reads.

Points and patch
----------------

The flat code needs one point, the net ``_025891_`` at the data input of
``flat_code[12][0]`` (``flat_code[11][0]`` through an inverter). The summary's
term was first floored after ``flat_value_4``, as the RTL patch first had it,
and then ahead of the register (below). The patch of the final form:

::

    metal_points: 226640 cells in the layout, 2064 spares in 48 clusters, 28 masters in the kit
    metal_points: flat_code: 1 functional loads of _025891_ move to metal_floor_net_3, 0 scan loads stay
    metal_points: flat_term: 1 functional loads of _022503_ move to metal_floor_net_12, 0 scan loads stay
    metal_points: 13 new cells: AND3x2_ASAP7_75t_L 1 of 48, AND4x1_ASAP7_75t_L 4 of 192, AO22x1_ASAP7_75t_L 1 of 48, NOR3x1_ASAP7_75t_L 1 of 48, NOR4xp75_ASAP7_75t_L 5 of 48, OR2x2_ASAP7_75t_L 1 of 48
    metal_points: 2 endpoints proven equal: 1 of tone.flat_code[12], 1 of tone.flat_value_4

No scan input of the layout changes net, and the patch reaches none. The stage
takes 9 s to 15 s, most of it reading the 226,640-cell netlist.

Timing trial
------------

In release 1.2, ``flat_value_4[0]`` reaches ``flat_total[47]`` with +106.2 ps
of setup at SS through the whole carry chain of the 48-bit sum. With the floor
after the register, every gate of the floor lay in front of that chain. ``make
metal-patch-timing`` took each patch cell from the nearest free spare of its
master, rewired the spares in memory and timed the patch on placement
estimates. It is a trial, not the fix's layout.

.. list-table::
   :header-rows: 1

   * - Structure of the term's floor
     - Commit
     - Cells
     - Worst setup through the patch (ps)
   * - After the register: two levels of AND4, a NAND3 and an AND2 at the low bit
     - 1a045cc
     - 13
     - -54.3
   * - After the register: a level of ANDs, two NANDs and an OA21
     - 61fc97b
     - 13
     - -40.8
   * - After the register: the same, and the first carry in an OAI21 of its own
     - 7088e13
     - 16
     - -15.8
   * - Ahead of the register: NORs of the other 23 inputs, two ANDs and an AO22
     - e31eb10
     - 13
     - +111.4

The first three missed at ``flat_total[47]``. A fourth structure after the
register, with ``flat_total[0]`` in the second NAND, gave -20.1 ps. Moving the
floor ahead of ``flat_value_4`` changes the RTL patch but not the function,
because the register feeds nothing but the compares and the sum, which read it
only for populated tones. The zero flag is then the reciprocal's ``zero_2``,
one stage earlier, and the compares and the sum keep release 1.2's timing. The
worst path of the final form runs from the input of ``flat_value_4[17]``
through ``metal_floor_8`` and has +111.4 ps on the trial, and the flat code's
floor has more than +460 ps.

Bad inputs
----------

``make metal-points-bad-inputs`` runs nine bad inputs, and each stopped the
script with exit 1 and no patch written:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - One literal inverted in the flat code point's function
     - ``FAIL no net of the layout is proven equal to flat_code (2 candidates)``
   * - The flat code's OR2 built as an AND2, the first NOR4 as a NAND4, the
       AO22 as an AOI22
     - ``FAIL the patched layout netlist differs from the new netlist``
   * - The term's floor with ``zero_3``, the code's with ``zero_9``
     - ``FAIL the patched layout netlist differs from the new netlist``
   * - Endpoint proof with a search budget of one step
     - ``FAIL the proof endpoints ended without an answer (exit 2)``
   * - A kit table without NOR4xp75
     - ``FAIL the spare kit in build/metal/points_bad/kit_without_nor4.spares.tcl
       has no NOR4xp75, so the fix cannot be made in metal alone``
   * - A layout with one cluster's spares
     - ``FAIL the fix needs 5 NOR4xp75_ASAP7_75t_L cells, more than the 1 that
       the 1 spare clusters hold``

The first form's bad inputs (ten, with a point for each of the term's nets)
all stopped the script as well. With the equivalence tool taken off the path,
the first point proof ended ``NO ANSWER (exit 127)`` and the script stopped
with ``FAIL the proof point_flat_code ended without an answer (exit 2)``, with
no patch written. The stage failed with ``the patch differs from
eco/metal_patch.tcl`` when the script's output changed before the committed
copy did.

Release 1.2's points
--------------------

``make eco-points`` reran on the release build's ECO stages (12 s) and ended
with the same key (``afc26108895a685b...``), the same log, the same proof
modules and the same ``eco_patch.tcl`` by hash (``102df88424b72758...``).
Only the tools' own logs in ``points/`` differ, by their folder and time.
``scripts/eco_points.py`` and ``scripts/eco_cones.py`` are unchanged, and
``scripts/metal_points.py`` imports them.

What stays open
---------------

The flat code's point is one gate, which the equivalence tool proves without
search, so a step budget of one cannot end it without an answer. Only the
endpoint proof was seen to end that way. The term's point is a register's own
input and is not proven apart from the endpoint proof.
