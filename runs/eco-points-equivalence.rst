Point proofs in the equivalence tool
====================================

The dead-neighbor patch of release 1.2 rests on ten proofs in ``make
eco-points``. Nine prove a net of the released netlist equal to a function of
tone_interpolate's kept registers (``use_first``, ``use_second``,
``not_interpolating`` and the three neighbor selects with their complements),
and the tenth proves the 36 slicer error registers of the patched released
netlist equal to those of the resynthesized patched RTL. These proofs ran in
Yosys's SAT solver, while every other equivalence run of the flow uses the
team's equivalence tool.

Change
------

``scripts/eco_points.py`` now writes each proof as two combinational modules
over the same leaves (register outputs, macro pins and ports). The golden holds
the function of the kept registers, or the cone of the new netlist, and the
candidate holds the cone of the layout net, or of the patched layout netlist.
It runs the command that the tools' make include names (``tools/README.rst``,
Equivalence) on the pair. Exit 0 is a proof and exit 1 a difference, which
rejects a candidate net or stops the stage at the endpoints. Every other end
stops the stage, so a time-out, an undecided result or a missing tool is
never taken for a proof. The command itself passes only when the tool's report
shows every output of both modules compared.

The tool proved all ten, so Yosys is no longer used in this step.

Results
-------

``make eco-points`` said up to date on the copied release stages and reran
after the change (``eco-points: done in 11 s``), with eco-rtl and eco-synth up
to date. It chose the same nine nets (``use_first`` is ``_045166_`` and
``use_second`` is ``_045271_``) and wrote the same patch:

::

    eco_points: 50 new cells, 2 nets gated: AND2x2_ASAP7_75t_R 1 AND4x1_ASAP7_75t_R 40 AO22x1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 4 OA21x2_ASAP7_75t_R 1
    eco_points: proving 36 endpoints of the patch against the new netlist
    equiv_point: 36 outputs compared
    equiv_point: EQUAL
    eco_points: 36 endpoints proven equal: tone.slicer.error_i[0]$_DFF_P_/D, tone.slicer.error_i[10]$_DFF_P_/D, tone.slicer.error_i[11]$_DFF_P_/D, tone.slicer.error_i[12]$_DFF_P_/D and 32 more

The SAT run is the script of commit e9b31e8, run by hand on the same inputs.
Times are wall times of the whole command. The proof of the tool is its own
run time from its report.

.. list-table::
   :header-rows: 1

   * - Figure
     - SAT solver (e9b31e8)
     - Equivalence tool (3a98348)
   * - Points proven, each at its first candidate
     - 9 of 9
     - 9 of 9
   * - Error registers proven after the patch
     - 36 of 36
     - 36 of 36
   * - One point proof (s)
     - 0.03
     - 0.50 (0.08 to 0.13 in the tool)
   * - Endpoint proof, 219 leaves (s)
     - 2.9
     - 0.57 (0.15 in the tool)
   * - Whole script (s)
     - 11.0
     - 9.9 to 11.1
   * - ``eco_patch.tcl``, sha256
     - ``102df88424b72758...``
     - ``102df88424b72758...``

The patch equals that of the release build byte for byte
(``102df88424b72758a06c1168f60e776916f9b824f211d8c616db3af5ffcee8ba``). Most of
the script's time goes to reading the 223,988-cell netlist.

Bad inputs
----------

``make eco-points-bad-inputs`` ran twelve bad inputs in 97 s, and each stopped
the script with exit 1 and no patch written:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - One literal inverted in the function of each of the nine points
     - every candidate differs (two or four a point), then ``FAIL no net of the
       layout is proven equal to use_first (2 candidates)`` and the same for
       the other eight
   * - Select of the first neighbor mux inverted in the patch
     - ``equiv_point: DIFFERENT (exit 1)``, with differences at 16 error
       registers, the most that the report lists, then ``FAIL the patched layout netlist differs from the new netlist``
   * - use_first proof with a search budget of one step
     - ``equiv_point: NO ANSWER (exit 2)``, then ``FAIL the proof
       point_use_first ended without an answer (exit 2)``
   * - Endpoint proof with a search budget of one step
     - ``equiv_point: NO ANSWER (exit 2)``, then ``FAIL the proof endpoints
       ended without an answer (exit 2)``

With ``true`` as the proof command, the same target reported ``0 of 12 bad
inputs stopped the script`` and failed, so it catches a command that passes
everything. The report check of the proof command
(``tools/equiv_point_report.py``) failed on four edited copies of a passing
report (35 of 36 outputs compared, a one-sided input, a skipped
output and no design list), and the command ended ``NO ANSWER (exit 127)`` with
the tool taken off the path.

What stays open
---------------

The eco-points key changed with its command and inputs. The key of eco-layout
holds that key, so eco-layout, eco-spares and the ECO's views are out of date
although the patch is the same by hash. The next ``make eco-layout`` or ``make
signoff`` reruns them, and the new GDS hash then asks for a new sign-off run.
None of them was run here.

The proofs stay combinational, with register outputs taken as inputs, as
before. Each proof has a wall budget of 600 s, and the proof command stops the
tool 120 s past it. Neither limit was reached, because no proof took a second,
so only the step budget above was seen to end a proof without an answer.
