Minimal patch for the dead-neighbor ECO
=======================================

The layout ECO of release 1.1 copied the whole new fan-in cones of the 36 slicer
error registers into the released routed database: 1,042 patch cells, 1,587
cells added and 709 removed. Such a patch cannot be made in metal after
tape-out. The first prototype had matched the new cones to layout nets by
simulated values, and the sign-off equivalence found 12 registers that
differed (record "Dead-neighbor ECO in RTL simulation"), so the points of
change must be found by proof.

Points of change
----------------

Synthesis keeps only register names, and neither ``lower_usable`` nor
``upper_usable`` exists as a net in the released netlist. The flags that use them
do exist, and so do the interpolation mux outputs, the upper neighbor's estimate
bits and the neighbor selects. ``scripts/eco_points.py`` picks candidates by
simulating the fan-in of the error registers on 4,096 patterns and keeps one
only when Yosys's SAT solver proves it equal to tone_interpolate's function of
the kept registers. The patch is then applied to the released netlist, and
every endpoint that it reaches is proven equal to the resynthesized patched RTL
before the patch is written (``eco/README.rst``, Points of change):

::

    eco_points: 50 new cells, 2 nets gated: AND2x2_ASAP7_75t_R 1 AND4x1_ASAP7_75t_R 40 AO22x1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 4 OA21x2_ASAP7_75t_R 1
    eco_points: proving 36 endpoints of the patch against the new netlist
    eco_points: 36 endpoints proven equal: tone.slicer.error_i[0]$_DFF_P_/D, tone.slicer.error_i[10]$_DFF_P_/D, tone.slicer.error_i[11]$_DFF_P_/D, tone.slicer.error_i[12]$_DFF_P_/D and 32 more

The proofs were seen to fail. On the first search, net ``_043872_`` agreed with
``upper_q[13]`` on every pattern and the solver found an input where it did not,
so ``_043084_`` was taken instead. A copy of the script that gated
``use_second`` with the lower neighbor's test stopped with ``FAIL the patched
layout netlist differs from the new netlist`` (``SAT proof finished - model
found: FAIL!`` in its log).

Attempts
--------

Three patches were laid out with ``make eco-layout`` on the release layout of
the main checkout's ``make signoff`` build at commit e5b9316 (``11_eco`` and the
parasitics of its whole sign-off run). The first two were built in the working
tree and not committed.

The first tested the outputs of the interpolation mux (``first_i``,
``first_q``) and of the upper neighbor's mux for 0 and gated the two flags with
them: 27 cells. Its worst path ran from ``tone.y_q_1[11]`` through the upper neighbor's
mux (669.5 ps at SS), the OR tree and the gated flag (790.7 ps) into the adder,
and missed setup by 88.7 ps on the script's extraction, with repair adding 298
cells. The second tests each neighbor's estimate at its own registers, ahead
of the muxes, and selects the lower and upper result with the neighbor selects:
50 cells and +43.0 ps on the script's extraction. Repair still added 502 cells across the die, because
the release's own paths stand under the 40 ps setup margin that repair keeps on
placement parasitics, and dont_touch on the released cells did not stop it from
buffering their nets. The third, committed in 1e07dd6, also holds every net
dont_touch but those at the patch's pins, so repair added 12 buffers and
rebuilt 4 of the patch's cells, and 199 nets were routed again.

Results
-------

``signoff run signoff/potomac-eco.toml -j 4 --only frozen,equiv,slack --out
build/signoff/patch-1``, then ``--only electrical,clocks,placement,routing``
(``patch-1-physical``) and ``--only gatesim`` (``patch-1-gatesim``), ran on the
layout of commit 1e07dd6. ``make eco-layout`` at commits 1e07dd6 and e56d94a
wrote the same ``12_eco.def`` (``a97360cd...``) and ``12_eco.v`` by hash.

::

    PASS  frozen       7 of 7 items passed, 121 s
            note: logic: frozen.except allows 36 changes
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  slack        36 of 36 items passed, 305 s
    PASS  placement    4 of 4 items passed, 27 s
    PASS  electrical   13 of 13 items passed, 463 s
    PASS  routing      6 of 6 items passed, 542 s
    PASS  clocks       16 of 16 items passed, 782 s
    figures: die_area_um2=1.0244e+05 core_area_um2=99431 cell_area_um2=9857.9 wire_length_um=6.8388e+05
    PASS  gatesim      22 of 22 items passed, 815 s

The gate-level bench ran the ECO's cases on the resynthesized netlist and on
``12_eco.v``, from three random starts and from all ones, so dead_ltf2x ran on
the patched layout netlist. ``--only lvs,drc`` (``patch-1-lvs-drc``) then ran
on the layout as rebuilt at e56d94a, whose GDS is ``833d0992...``:

::

    PASS  lvs          7 of 7 items passed, 156 s
    PASS  drc          3 of 3 items passed, 1844 s
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
            note: 142737 markers lie in 15 rules that stock blocks break too, and are not judged

The stock markers fall from 145,259 for the whole-cone patch to 142,737, near
the release's 142,684.

The whole-cone patch is that of the same ``make signoff`` build (``build/eco``
of the main checkout at commit e5b9316), whose final DEF has the hash of the
release run's (``8bb56409...``). Its figures come from that build's whole ECO
sign-off run, which ended in ``SIGNOFF PASS potomac-eco: 30 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole cones (1.1)
     - Proven points
   * - Patch cells
     - 1,042
     - 50
   * - Cells added, removed
     - 1,587, 709
     - 62, 0
   * - Released cells moved or resized
     - 0
     - 0
   * - Nets routed again, by the script and by the frozen check
     - 2,155, 3,103
     - 199, 205
   * - Setup, hold on the script's extraction (ps)
     - +41.9, +11.8
     - +20.3, +11.8
   * - Setup at SS, TT, FF (ps, sign-off)
     - +54.5, +247.9, +298.3
     - +31.6, +249.2, +298.3
   * - Hold at SS, TT, FF (ps, sign-off)
     - +35.7, +19.1, +12.2
     - +35.6, +19.1, +12.2
   * - Cell area (um^2)
     - 9,928
     - 9,858
   * - Wire length (um)
     - 695,536
     - 683,880
   * - Cell types among the added cells
     - 83
     - 13

Setup returns to the release's +31.6 ps (``tone.phasor_normal_q[2]`` to
``tone.equalizer.rotated_iq[31]``), because the release's paths into the error
registers stay, and the whole-cone patch had rebuilt them faster. No error
register is among the ten worst ``clk`` endpoints of the script's timing, the
tenth of which has +28.7 ps. The scan shift mode keeps +4.53 ns at SS.

The patch's final cells, after repair's sizing and Vt swaps, use these types,
which the spare-cell plan must hold:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Cell
     - Count
   * - AND4x1_ASAP7_75t_L
     - 37
     - AO22x2_ASAP7_75t_L
     - 2
   * - BUFx3_ASAP7_75t_L
     - 8
     - BUFx6f_ASAP7_75t_L
     - 2
   * - NAND2x1_ASAP7_75t_L
     - 3
     - AND2x2_ASAP7_75t_L
     - 1
   * - AND4x2_ASAP7_75t_L
     - 2
     - AND3x2_ASAP7_75t_L
     - 1
   * - AO22x1_ASAP7_75t_L
     - 2
     - NAND3x1_ASAP7_75t_L
     - 1
   * - OA21x2_ASAP7_75t_L
     - 1
     - BUFx2_ASAP7_75t_L
     - 1
   * - BUFx3_ASAP7_75t_R
     - 1
     -
     -

What stays open
---------------

The point proofs ran in Yosys's SAT solver, not in the team's equivalence
tool, which was not tried on single nets. They have since moved to that tool
with the same patch by hash (run record "Point proofs in the equivalence
tool"). After the release build,
``tools/equiv.sh`` with ``NETLIST=build/eco/13_spares.v``,
``STAGES=build/eco/synth/stages`` and the patched RTL proved the released
netlist, patch and spares included, equal to the RTL in 20 s (``Verdict:
EQUIVALENT``). On release 1.0.1's ``11_eco.v`` against the same RTL it ended
``Verdict: INCONCLUSIVE (exit 2)`` after 1,389 s, which the script reports as
``equiv: FAIL``, so the tool did not show the difference itself.

Only the ten checks above ran on the new layout. Power, IR drop and the other
checks of the whole run, and the project's own checks, were not run on it, and
DRC saw only its default draw of 216 windows. Its figures differ from the ``potomac-eco``
rows of ``runs/signoff.csv`` by more than the record check allows (setup, cell
area and wire length), so the next whole run needs ``--record``. The README and
the release notes still give the whole-cone patch's figures.

The release run of commit 36c75d0 (run record "Release 1.2") ran the whole
ECO sign-off and the own checks on this patch with the spare cells added, and
recorded its figures first.
