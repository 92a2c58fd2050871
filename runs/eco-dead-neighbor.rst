Dead-neighbor ECO in RTL simulation
===================================

After a 2x LTF the interpolation of release 1.0.1 decides from the roles alone
whether an even neighbor is usable. An odd tone next to a dead even tone
(estimate exactly 0) therefore averages that 0 in, and its estimate is halved.
The interface specification (Dead tones) gives this behavior as built. Release
1.0.1 is frozen, so the change that skips a dead neighbor is a functional ECO.

Fix
---

The frozen RTL and testbench are not edited. ``make eco-rtl`` copies them to
``build/eco/`` and applies two patches from ``eco/``. The RTL patch adds one
term to each usable flag in tone_interpolate, so that an even neighbor counts
only when one of its parts is not 0:

::

    wire lower_usable = lower_role[0] & ~own_role[3] & (|{lower_i, lower_q});
    wire upper_usable = upper_role[0] & ~upper_role[3] & (|{upper_i, upper_q});

The testbench patch reads the case folder from ``+cases``, with ``tests/cases``
as before by default. The model has the same rule behind ``--eco``, which
writes every case into ``eco/cases/``. Only the store and summary files of
dead_ltf2x differ from ``tests/cases/``, and ``python3 model/make_cases.py
--check`` still passes on the released cases (75 passed, 0 failed). The stage
was seen to stop on a patch whose hunk needed an offset of 4 lines and on one
whose context no longer matched.

The new configuration ``signoff/potomac-eco.toml`` includes the same locked
limits and reads ``eco/design.json``, which names the patched copy and runs
every bench entry with ``+cases=eco/cases``. On the frozen RTL, the patched
testbench with the ECO cases fails in the orders run:

::

    FAIL dead_ltf2x packet 0: summary word 3 is 0x000000000196c186, model 0x0000000000040f9b (3% or 0.3 dB plus 2^10)
    FAIL dead_ltf2x: store pair 17 (tones 17 and 239) coef_b differs: got 0x01b709aa800a87239acdab69bf6c6a13, model 0x01b70901000c8723aacdab69bf6c6a13
    FAIL dead_ltf2x: store pair 19 (tones 19 and 237) coef_b differs: got 0x0dd447ae800a87239acfab4ebebc7a13, model 0x0dd44701800c8723aacfab4ebebc7a13

These are the lines that the scratch change of the model gave before (Dead even
tone next to interpolated odd tones), so the committed ECO model agrees with
it.

Results
-------

The three bench rows ran side by side at commit 9cae623 with ``signoff run
CONFIG -j 2 --only bench``. The frozen RTL with the ECO cases used a scratch
configuration in ``build/`` that differs from ``signoff/potomac-eco.toml`` only
in its RTL files. The simulation time is the sum of the eleven runs' wall times
in their logs, and the rest of the total is the simulator's build.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases
     - Bench
     - Total
     - Simulation
   * - Frozen
     - ``tests/cases``
     - 15 of 15
     - 62 s
     - 13.1 s
   * - Frozen
     - ``eco/cases``
     - 14 of 15, orders fails on dead_ltf2x
     - 60 s
     - 13.1 s
   * - Patched
     - ``eco/cases``
     - 15 of 15
     - 61 s
     - 12.9 s

``make eco-bench`` (design and bench, ``-j 4``) passed both checks on the same
files, with the bench at 55 s.

.. list-table::
   :header-rows: 1

   * - dead_ltf2x in the model
     - Release 1.0.1
     - ECO
   * - Flat code of tones 237 and 239
     - 673
     - 801
   * - coef_exp of tones 237 and 239
     - 9
     - 10
   * - Summary word 3
     - 0x196c186
     - 0x40f9b
   * - EVM
     - -22.9 dB
     - -42.9 dB

Layout prototype
----------------

``make eco-layout`` applies the change to a copy of the routed database of release
1.0.1 (``11_eco.odb`` of its build, with the parasitics of its whole sign-off
run). It synthesizes the patched copy with the release's script (59,093 cells
against 59,089), finds the registers whose logic changes by simulating the
released netlist and the new one on the same 32,768 patterns, and writes their
new cones as a patch. The layout script adds the cells near their pins, removes
the cells that then drive nothing, repairs with every released cell dont_touch
and locked, and routes the changed nets. Synthesis took 7 s, the cone search
18 s and the layout 40 s at four threads.

The first patch took a net of the layout wherever the new netlist had a net
with the same simulated values, and needed only 210 cells. The change shows in
only one to three of the 32,768 patterns, so some of those nets were not equal,
and the sign-off equivalence failed:

::

    FAIL  equiv        5 of 6 items passed, 148 s
            fail registers: 12 of 10891 registers' next states differ from the synthesised netlist: tone.slicer.error_i[10], tone.slicer.error_i[16], tone.slicer.error_i[1], tone.slicer.error_i[3], tone.slicer.error_i[5] and 7 more

The patch now copies the whole cone of each changed register back to
registers, macros and ports. The changed registers are the slicer's error
registers, which hold the estimate during an LTF sweep and are the reciprocal's
input. The patterns show 26 of their 36 bits, and all 36 are taken. Without
setup margin the routed result missed setup by 15.3 ps on its own extraction,
so repair on placement parasitics now keeps 40 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Cones matched by value
     - Whole cones, no margin
     - Whole cones, 40 ps margin
   * - Patch cells
     -
     - 210
     - 1,042
     - 1,042
   * - Cells added, removed
     -
     - 337, 44
     - 1,143, 709
     - 1,587, 709
   * - Released cells moved or resized
     -
     - 0
     - 0
     - 0
   * - Setup, hold on the script's extraction (ps)
     - +20.3, +11.8
     - +20.5, +11.8
     - -15.3, +11.8
     - +41.9, +11.8
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Sign-off equivalence
     - pass
     - 12 registers differ
     - pass
     - pass

On the last layout, ``signoff run signoff/potomac-eco.toml -j 6 --only
frozen,equiv,slack,electrical,clocks,placement,routing`` passed all seven
checks at commit a48df33:

::

    PASS  frozen       7 of 7 items passed, 116 s
            note: logic: frozen.except allows 36 changes
    PASS  slack        36 of 36 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 161 s
    figures: die_area_um2=1.0244e+05 core_area_um2=99431 cell_area_um2=9927.5 wire_length_um=6.9554e+05 period_ns=1 setup_slack_ns=0.054517 hold_slack_ns=0.012213

The gate-level runs of the testbench with the ECO cases, ``signoff run
signoff/potomac-eco.toml -j 6 --only gatesim`` at commit b2bd77f, passed on the
resynthesized netlist and on the netlist of the ECO layout, from three random
starts and from all ones. The orders run holds dead_ltf2x in each.

::

    PASS  gatesim      22 of 22 items passed, 451 s

With the release's port budgets, scan entry and crossings added to the ECO's
configuration, ``signoff run signoff/potomac-eco.toml -j 6 --only
structure,crossings,grid,lvs,macros,power,ir,corners,parasitics,sdc,constrained,exceptions,antenna,drc``
passed all thirteen checks that apply in 1,229 s (antenna is not applicable in
ASAP7). DRC found no violation in its 216 windows, with 145,259 stock markers
against 142,684 for the release, and the drop on VDD stays at 1.58%. Power at
the workload is 151.13 mW against 151.06 mW.

Setup improves from the release's +31.6 ps to +54.5 ps because the release's
worst path ended at a slicer error register, whose cone the ECO replaces. The
worst path now runs into the equalizer. Cell area grows from 9,852 to 9,928
um^2 and wire length from 683,210 to 695,540 um.

Whole run on the prototype
--------------------------

``signoff run signoff/potomac-eco.toml -j 4`` at commit 9ae82b4, on the
prototype's layout and with its own ``--out``, ran every check of the ECO's
configuration. The mutants ran on the patched RTL with the ECO's cases (28 of
30 and 17 of 20, the default draw):

::

    PASS  frozen       7 of 7 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 472 s
    PASS  bench        15 of 15 items passed, 1248 s
    PASS  coverage     3 of 3 items passed, 1255 s
    PASS  gatesim      22 of 22 items passed, 1853 s
    PASS  mutants      2 of 2 items passed, 2973 s
    PASS  drc          3 of 3 items passed, 3009 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for potomac-eco: run once with --record, and commit it
    SIGNOFF FAIL potomac-eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The record fails because the ECO has no row in ``runs/signoff.csv`` yet. The
lock was not applicable there, because that worktree stands apart from the
lock. The checks below stay undone after this run.

Record of the ECO
-----------------

At commit 0d7c6e1, a clean clone beside the project's lock with ``build/``
linked to a new, empty folder built the ECO from the routed database and the
parasitics of the release 1.0.1 build (``ECO_RELEASE_DIR`` and
``ECO_RELEASE_PARASITICS``), and ``signoff run signoff/potomac-eco.toml -j 8
--record`` ran every check in 26 minutes and wrote the 17 ``potomac-eco`` rows
of ``runs/signoff.csv`` (commit d33b7a4):

::

    SIGNOFF PASS potomac-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock passed there. Its figures equal the prototype's above: 59,079
synthesized cells by the sign-off count, setup +54.5 ps, hold +12.2 ps, cell
area 9,927.5 um^2, wire length 695,536 um and 151.13 mW. The default mutant
draw caught 28 of 30 and 17 of 20 (survivors 13 and 19 in all logic, 93, 102
and 110 in control), the gate-level bench 22 of 22 and the bench 15 of 15, and
the drc check found no marker beyond the stock blocks' rules in its 216
windows (145,259 stock markers).

The project's own checks then ran on the ECO layout of the same build
(``12_eco``, with the patched RTL for the reset check) and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1
     - ECO
   * - Reset from all X (patched RTL and ECO netlist)
     - pass
     - pass
   * - Scan shift
     - pass
     - pass
   * - SLVT share
     - 0.75% of 66,672 cells
     - 0.74% of 67,550 cells (RVT 78.50%, LVT 20.75%)
   * - Clock gate share
     - 97.2% of 10,891 flops
     - pass
   * - ``clk`` insertion and skew, SS, TT, FF (ps)
     - 284.9 and 33.4, 220.8 and 30.0, 187.3 and 29.2
     - 285.2 and 33.7, 220.8 and 30.0, 187.3 and 29.3
   * - SRAM clock pin slew at TT
     - 25.9 ps
     - 25.9 ps
   * - IR drop at 1.25 times power, VDD and VSS
     - 13.81 mV (1.97%), 10.90 mV (1.56%)
     - 13.81 mV (1.97%), 10.91 mV (1.56%)

These figures were read from the console of that build, whose folder did not
outlive the machine that it ran on; the release 1.1 run repeats every one of them from the
committed files (run record "Release 1.1").

In make signoff
---------------

Since commit d7c273e, ``make signoff`` runs the release's configuration and its
own checks on ``build/potomac``, then builds the ECO in ``build/eco`` from that
build's ``11_eco`` and the parasitics of its whole run, then runs
``signoff/potomac-eco.toml`` with the same ``SIGNOFF_FLAGS`` and the own checks
on ``12_eco``, and fails if any of these fails. ``make views`` writes the
release's views and those of the ECO (``build/eco/views``). CI runs the ECO's
cases check and its lock, design and bench checks on the patched copy.

What stays open
---------------

The except list of the [frozen] table is written for this patch. The patterns
found the changed registers here, but a change that shows in still fewer
patterns could hide a whole register, and only the sign-off equivalence catches
that. The merged GDS holds the time at which it was written, so a new run of
``make eco-layout`` gives another GDS hash, and the ECO's views then ask for a
new sign-off run.
