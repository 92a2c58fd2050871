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
``flat_code[12][0]`` (``flat_code[11][0]`` through an inverter). The term needs
the complement output of ``flat_value_4[0]`` itself (``_010064_``), because its
inverter (``_022944_``, the first candidate) leaves 48 paths from
``flat_value_4[0]`` to the flatness registers that it does not carry. The term's
low bit also leads the sum's longest path, so the sum's carry into bit 1
(``_023139_``) and the true output of ``flat_total[0]`` (``_022913_``) are
points as well, and the carry takes the floor in a gate of its own.

::

    metal_points: 226640 cells in the layout, 2064 spares in 48 clusters, 28 masters in the kit
    metal_points: flat_code: 1 functional loads of _025891_ move to metal_floor_net_3, 0 scan loads stay
    metal_points: flat_term: _074426_ keeps its inputs while the loads of its output _023139_ move
    metal_points: flat_term: 2 functional loads of _010064_ move to metal_floor_net_15, 1 scan loads stay: tone.flat_total[0]$_DFFE_PP_/SI
    metal_points: flat_term: 1 functional loads of _023139_ move to metal_floor_net_14, 0 scan loads stay
    metal_points: 112 endpoints proven equal: 1 of tone.flat_code[12], 31 of tone.flat_max_value, 32 of tone.flat_min_value, 48 of tone.flat_total

The scan input of ``flat_total[0]``, which shifts from ``flat_value_4[0]``,
stays on ``_010064_``. No scan input of the layout changes net, and the patch
reaches none.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
   * - Points
     - 4 of 4 proven (``flat_code`` at the first of 2 candidates,
       ``flat_term`` at the second of 2, the carry and the addend at their only
       candidate)
   * - Register inputs that the patch reaches, against ``synth/potomac.v``
     - 112 of 112 proven (``flat_code[12][0]``, 31 of ``flat_max_value``, 32 of
       ``flat_min_value``, 48 of ``flat_total``), 156 shared inputs
   * - Stage time
     - 15 s, most of it reading the 226,640-cell netlist

.. list-table::
   :header-rows: 1

   * - Master
     - Cells of the patch
     - Spares of the 48 clusters
   * - AND4x1_ASAP7_75t_L
     - 8
     - 192
   * - AND3x2_ASAP7_75t_L
     - 1
     - 48
   * - NAND4xp75_ASAP7_75t_L
     - 1
     - 48
   * - NAND3x1_ASAP7_75t_L
     - 1
     - 48
   * - NOR2x1_ASAP7_75t_L
     - 1
     - 96
   * - INVx1_ASAP7_75t_L
     - 1
     - 96
   * - OA21x2_ASAP7_75t_L
     - 1
     - 48
   * - OAI21x1_ASAP7_75t_L
     - 1
     - 48
   * - OR2x2_ASAP7_75t_L
     - 1
     - 48

The patch is ``eco/metal_patch.tcl`` (sha256 ``bfbbfccd2a23d506...``), 16
cells and 4 load pins moved.

Timing trial
------------

In release 1.2, ``flat_value_4[0]`` reaches ``flat_total[47]`` with +106.2 ps
of setup at SS through the whole carry chain of the 48-bit sum. Every gate of
the term's floor lies in front of that chain. ``make metal-patch-timing`` took
each patch cell from the nearest free spare of its master, rewired the spares in
memory and timed both sides on placement estimates. It is a trial, not the
fix's layout, and three structures of the term's floor were compared with it:

.. list-table::
   :header-rows: 1

   * - Structure of the term's floor
     - Commit
     - Cells
     - Worst setup through the patch (ps)
   * - Two levels of AND4, a NAND3 and an AND2 at the low bit
     - 1a045cc
     - 13
     - -54.3
   * - A level of ANDs, two NANDs and an OA21 at the low bit
     - 61fc97b
     - 13
     - -40.8
   * - The same, and the first carry in an OAI21 of its own
     - 7088e13
     - 16
     - -15.8

The worst path of the last runs from ``flat_value_4[17]``, whose output drives
five loads besides the patch (146.6 ps from the clock pin), through its AND4,
the NAND3, the NOR2 and the OAI21 to the sum's carry chain. ``flat_value_4[1]``, ``[9]``,
``[11]`` and ``[17]`` end below -9 ps. A fourth structure, with
``flat_total[0]`` in the second NAND and an OA21 after the old carry gate,
gave -20.1 ps and was dropped. Hold through the patch is +55.7 ps or more at FF.
The flat code's floor has +576.5 ps.

Bad inputs
----------

``make metal-points-bad-inputs`` ran ten bad inputs in 97 s to 109 s (two runs), and each stopped
the script with exit 1 and no patch written:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - One literal inverted in the function of each of the four points
     - ``FAIL no net of the layout is proven equal to flat_code (2
       candidates)``, and the same for ``flat_term``, ``flat_term_carry`` and
       ``flat_term_addend``
   * - The flat code's OR2 built as an AND2, a NAND3 of the term as an AND3, the
       carry's OAI21 as an AOI21
     - ``FAIL the patched layout netlist differs from the new netlist``
   * - Endpoint proof with a search budget of one step
     - ``FAIL the proof endpoints ended without an answer (exit 2)``
   * - A kit table without NAND4xp75
     - ``FAIL the spare kit in build/metal/points_bad/kit_without_nand4.spares.tcl
       has no NAND4xp75, so the fix cannot be made in metal alone``
   * - A layout with one cluster's spares
     - ``FAIL the fix needs 8 AND4x1_ASAP7_75t_L cells, more than the 4 that
       the 1 spare clusters hold``

With the equivalence tool taken off the path, the first point proof ended
``equiv_point: NO ANSWER (exit 127)`` and the script stopped with ``FAIL the
proof point_flat_code ended without an answer (exit 2)``, with no patch
written. The stage failed with ``the patch differs from eco/metal_patch.tcl``
when the script's output changed before the committed copy did.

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

The trial puts the patch 15.8 ps short of setup at ``flat_total[47]``. It uses
placement estimates and the trial's own choice of spares, so only the fix's
layout and its sign-off parasitics can tell whether this path closes. The
fix's layout stage was not run here, and neither was its sign-off
configuration.

Each point is one register bit or one gate, which the equivalence tool proves
without search, so a step budget of one cannot end a point proof without an
answer. Only the endpoint proof was seen to end that way.
