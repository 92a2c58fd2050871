Two-butterfly derivative release 1.1
====================================

Release 1.1 of the two-butterfly derivative takes release 1.4's exact error
sum and is laid out anew in ``build/potomac_b2``. Its configuration stays
``signoff/potomac_b2.toml`` with the derivative's locked limits. The runs below
are listed in order, the bench first.

Bench of the exact error sum
----------------------------

The derivative's RTL clipped each data symbol's error sum at 2^40 - 1 in the
per-tone unit and kept 46 bits of the pass's total, as release 1.3 did.
``eco/exact_error.patch`` applies to the derivative's copy line for line after
its two-butterfly patch. The case error_sum, written with the ECO's arithmetic
by ``python3 model/make_cases.py --b2`` into ``derivative/cases/``, is the
packet of release 1.4's case (80 MHz QPSK, the LTF 5.1 dB down, EQ_GAIN
0x7fff, one data window measured 24 times); its samples and store are those of
release 1.4's case, and so is its summary, since no tone of it is weak enough
for the flatness floor. Every symbol reads 0x310122569D4 (2^41.61) and word 3
0x4981B381EBE0 (2^46.20) in the model.

``make b2-bench-old-rtl`` on commit e1d9833 runs the derivative's new run
error_sum on its RTL without the patch. It fails on word 3 alone::

    exact_old_rtl:   error_sum packet 0: summary word 3 is 0x000017ffffffffe8, model 0x00004981b381ebe0 (exact)
    exact_old_rtl:   error_sum: word 3 is 0x000017ffffffffe8, not the exact error sum 0x00004981b381ebe0 (difference -54433132178424)
    exact_old_rtl: error_sum on the derivative's RTL without the mend: BENCH FAIL: 2 failures in run error_sum, on word 3 alone
    exact_old_rtl: PASS

With the patch, ``make b2-bench`` (sign-off ``--only design,bench``) passed 16
of 16 items, all twelve runs among them, with ahb and malformed joined in one
run; error_sum printed ``word 3 is 0x00004981b381ebe0, model
0x00004981b381ebe0`` and compared the whole summary (but the cycle count) and
the 256 store words exactly. The runs took 19.2 s together
(``rtl_simulation_s``). The judging step, whose log name now follows the run's
plusargs, was seen to stop on two bad inputs: the passing log of the patched
RTL ("BENCH PASS, expected a failure on word 3") and a copy of the failing log
with word 3 changed to word 4 in one line ("fails on more than word 3").
``make exact-bench-old-rtl`` still passed with the same judge.

First layout: the capture SRAMs set the tree
--------------------------------------------

The first build (commit 7b575ff, with the ECO stage's SRAM clock balance of
release 1.4 switched on) synthesized 65,003 cells with 11,366 registers, 12
more than release 1.0 of the derivative. The stages read (flow timing, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - Detailed placement, 50 spare clusters (2,150 cells)
     - +41.3
     - -3.6
   * - Clock tree and repair
     - +28.7
     - +10.0
   * - Routing, 0 violations
     - +27.2
     - +12.2
   * - Sign-off ``slack`` on the routed layout
     - +38.0
     - +12.1

The ECO stage changed no cell. The whole run ``make b2-signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ended in SIGNOFF PASS with 28 checks,
but the project's clock tree check failed::

    clock_tree_check: corner   earliest     latest       skew   SRAM early    SRAM late  result
    clock_tree_check: SS          303.9      354.3       50.4        313.4        347.1  FAIL
    clock_tree_check: SS: insertion delay 354.3 ps is over the limit of 350 ps
    clock_tree_check: TT          238.6      279.3       40.7        249.3        272.9  ok
    clock_tree_check: FF          203.9      239.9       36.0        214.5        233.6  ok

Its figures were not kept. The tree builder had reported a latency of 350.5 to
378.5 ps at SS, where release 1.4 reports 268.2 to 300.9 ps on the same
machine. Tracing the tree at the clock-tree stage showed why. The capture
SRAMs stand flipped, with their clock pins at the bottom of the bay and their
leaf buffers in the rows under the macros, while the bay's tap stands above
the bay by the capture logic. The tap's branch to those six leaves ran from
the tap (84, 192 um) by way of buffers at (140, 192), (210, 130) and (226, 19),
in the butterfly channel, and along the bottom rows at y = 4 um, about 380 um
of wire. The tree builder balanced every other sink against that branch: the
centre and east taps were reached through a detour by the west of the die, at
214 and 243 ps, where release 1.4's taps are reached at about 128 ps.

A second tap
------------

The clock-tree stage now gives the SRAM clock pins that lie on the lower edge
of their macro a second tap of their bay, under its macros, beside their leaf
buffers, where ``sram_pin_taps`` is set (``flow/cts.tcl``); the derivative
sets it. On the same placement the tree builder then reported 274.1 to
303.8 ps. A first version took every SRAM pin in the lower half of its bay,
which also gave low taps to two working memories and two store SRAMs whose
pins face up; it reported 283.0 to 317.0 ps and was narrowed to the pins on a
macro's lower edge. Release 1.4 sets no such tap: ``make exact-eco`` with the
changed script rebuilt its final DEF, netlist and GDS with the release hashes
(``bb8dbe99``, ``3587841c``, ``a2697829``).

Second layout
-------------

The placement is unchanged (the same stage figures and the same spare cells).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - Detailed placement, 50 spare clusters (2,150 cells)
     - +41.3
     - -3.6
   * - Clock tree and repair
     - +23.3
     - +10.0
   * - Routing, 0 violations
     - +44.3
     - +11.9
   * - Sign-off ``slack`` on the routed layout
     - +59.9
     - +11.9

The ECO stage changed no cell: the latest SRAM clock pin (295.7 ps at the
stage's SS estimate) came before the latest flop (304.9 ps). ``make b2-capture-figures`` read a mean density of 0.298 in the
butterfly channel at placement (peak bin 0.760) and 0.313 (0.763) at the clock
tree, with no overflow on the global route of the clock-tree database. Both
global routes of the routing stage ended without the router's overflow error,
which writes no congestion report then, so ``make b2-route-overflow`` has
nothing to read on this layout.

Whole run on the second layout, and the views
---------------------------------------------

``make b2-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on commit 0c51b74
ended in SIGNOFF PASS with 28 checks and every own check (insertion 290.3 ps
and skew 51.2 ps at SS), and its figures were recorded in commit ace0af3.
``make b2-release-views`` then failed its check on the clock
insertion alone::

    views_check: outside the bounds: SS func clk insertion: model 253.0 ps after 12.3 ps at the pin, layout mean arrival 257.8 ps
    views_check: outside the bounds: TT func clk insertion: model 197.0 ps after 8.3 ps at the pin, layout mean arrival 198.3 ps
    views_check: outside the bounds: FF func clk insertion: model 166.7 ps after 6.1 ps at the pin, layout mean arrival 166.8 ps

and the same three in the shift mode. The model gives the midpoint of the
earliest and latest sink (239.1 and 290.4 ps at SS), and the latest sinks were
the capture bay's gated branches: the 39 flops behind the replay gate at 302.7
to 304.9 ps in the ECO stage's SS timing, and those behind the derotator's
pipeline gate up to 298 ps, against a mean of 279.8 ps and a bulk between 271
and 283 ps. The midpoint lay 6.9 ps after the mean there (7.5 ps in the views).

Centering the insertion in the ECO stage
----------------------------------------

A first version of the ECO step upsized the buffer that drives the latest
sink. On a copy of the routed layout that made the latest sink later, from
304.9 to 310.5 ps (BUFx6f to BUFx8), and the next rounds later still: a larger
input behind the weak clock gate and its tree. The step now tries every tree
buffer on the latest sink's path, through its clock gates up to the trunk's
tap, one size up and one down, and keeps the one change that brings the
midpoint nearest the mean (``eco_clock_centre_margin`` 2 ps, at most 20 rounds,
in ``flow/settings/potomac_b2.tcl``). Taken only up to the clock gate, it
found one change (the gated tree's root to BUFx12f, +5.5 ps) and no more.
Through the gates it took the two BUFx4 at the first level of the west tap's
tree to BUFx6f::

    ECO: clk sinks from 268.4 to 304.9 ps, mean 279.8 ps, midpoint +6.9 ps from the mean, latest capture.replay_data[10]$_DFFE_PP_/CLK
    ECO: clkbuf_1_1__f_clock_west5882 BUFx4_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, midpoint +4.1 ps
    ECO: clk sinks from 268.4 to 299.0 ps, mean 279.6 ps, midpoint +4.1 ps from the mean, latest capture.read_bank_held[1]$_DFF_P_/CLK
    ECO: clkbuf_1_0_0_clock_west5882 BUFx4_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, midpoint +1.4 ps
    ECO: clk sinks from 262.9 to 299.1 ps, mean 279.6 ps, midpoint +1.4 ps from the mean, latest derotator.z[14][10]$_DFF_P_/CLK

The build of commit 262a98a gave the same layout as
the copy. The ECO stage routed the three nets again and needed no timing
repair (flow timing after it: setup +44.3 ps, hold +10.9 ps). Release 1.4 sets
no margin, and ``make exact-eco`` with the changed script again gave its
release hashes.

Third whole run, and the fast corner
------------------------------------

``make b2-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on commit 262a98a
passed with 28 checks and every own check (insertion 284.9 ps and skew
45.9 ps at SS, hold +7.3 ps at FF), but the views check still failed at TT and
FF::

    views_check: outside the bounds: TT func clk insertion: model 195.9 ps after 8.3 ps at the pin, layout mean arrival 198.3 ps
    views_check: outside the bounds: FF func clk insertion: model 166.8 ps after 6.1 ps at the pin, layout mean arrival 166.8 ps

and the same two in the shift mode; SS now lay within its bound. The step had
judged the late arrivals at SS alone. Grouped by unit, the capture and
derotator sinks (1,648 of 11,282) arrived about 10 ps after the rest at every
corner, on their mean, and at FF the latest sinks were still theirs and the
capture SRAMs' clock pins. The step now judges the early arrivals at FF as
well, by the sum of the two midpoints' distances after their means, and tries
the tree buffers on the clock paths of the 100 latest sinks, past the
dont_touch taps and SRAM leaves. Judged by the larger of the two distances, or
over the path of the latest sink alone, it stopped after one change at +5.3 ps
at FF, since no single change brought the larger one down. On the copy of the
routed layout the final version made eight changes::

    ECO: clkbuf_1_1__f_clock_west5882 BUFx4_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, midpoints 9.4 ps after the means together
    ECO: clkbuf_1_0_0_clock_west5882 BUFx4_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, midpoints 6.6 ps after the means together
    ECO: clkbuf_0__013666_ BUFx16f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, midpoints 5.8 ps after the means together
    ECO: clkbuf_leaf_2_clk BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, midpoints 5.3 ps after the means together
    ECO: clkbuf_leaf_27__013666_ BUFx8_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, midpoints 4.2 ps after the means together
    ECO: clkbuf_0_clock_east5885 BUFx4_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, midpoints 3.3 ps after the means together
    ECO: clkbuf_leaf_26__013666_ BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, midpoints 3.0 ps after the means together
    ECO: clkbuf_leaf_33__013666_ BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, midpoints 2.9 ps after the means together
    ECO: no size of the 24 tree buffers ahead of the 100 latest sinks brings the midpoint nearer

It ends above its 2 ps margin, at +2.9 ps at FF, where the views had read 0.8
ps more than the stage; the step stops there rather than fail the stage.
Release 1.4 sets no margin, and ``make exact-eco`` with the final script again
gave its release hashes.

Recorded run
------------

The build of commit eb3c476 made the same eight changes in its ECO stage and
needed no timing repair after them (flow timing: setup +44.3 ps, hold
+11.9 ps). ``make b2-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on it
ended in SIGNOFF PASS with 28 checks, and every own check passed::

    figures: bench_butterflies=2 bench_symbol_cycles=20695 bench_floor_db=-62.94 synth_cells=64989 die_area_um2=1.0441e+05 core_area_um2=1.0137e+05 cell_area_um2=10961 wire_length_um=7.1198e+05 power_mw=153.99 period_ns=1 setup_slack_ns=0.059915 hold_slack_ns=0.010264 timed_endpoints=50558 exceptions=15 excepted_endpoints=373 max_delays_ns=13 symbol_cycles_over_plan=1.0105
    SIGNOFF PASS potomac_b2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_tree_check: SS          234.4      280.1       45.7        250.0        273.4  ok
    clock_tree_check: TT          181.2      218.2       37.0        191.1        212.1  ok
    clock_tree_check: FF          152.7      186.3       33.6        159.4        182.1  ok
    ir_map: VDD: at 1.25 times the run's power, worst drop 16.11 mV (2.30% of 0.7 V) at FILLER_310_6439 (350.46, 86.13) um, mean 2.65 mV
    ir_map: VSS: at 1.25 times the run's power, worst drop 13.27 mV (1.90% of 0.7 V) at tone_store_store_sram_2_ram_clock6648 (355.75, 85.86) um, mean 2.74 mV

Its rows replace those of release 1.0 in ``runs/signoff.csv``. The worst setup
path runs inside the per-tone unit (``tone.main_slot[9][0]`` to
``tone.mirror_first_10[30]``, +59.9 ps at SS), and the worst hold path from
``capture.parity_error`` into a scan input of ``derotator.y[11][9]`` (+10.3 ps
at FF in both modes), one of the paths that the ECO's earlier capture-bay
clocks shortened (+11.9 ps in the run before). ``make b2-hold-trace
HOLD_STAGE=11_eco HOLD_PARASITICS=build/signoff/potomac_b2/parasitics`` reads
+27.9 ps at the capture and result inputs (``summary.done``). Sign-off's
equivalence check passed with 733 of 36,654 compare points on 20,000 random
cycles rather than a proof.

``make b2-release-views`` then passed its check, with the models' insertion
within 0.6, 2.2 and 3.4 ps of the mean arrival at SS, TT and FF, and the
models from -5.6 ps (``hresetn`` hold at SS) to +0.4 ps (``ahb_*`` outputs hold
at FF) against sign-off. ``make handoff-docs-b2`` wrote the tables, the layout
picture and the IR maps (views GDS ``3c729c04``). Against release 1.0's table,
117 of the 235 signal pins stand elsewhere along their edge, and none changed
edge or layer.

DRC over the spare cells
------------------------

The default draw of the recorded run holds 1,971 of the 2,150 spare and tie
cells. Previews of seeds 2 to 13 and 29 on the first layout (stopped once their
216 windows were written, before any rule ran, as for release 1.0; the spare
cells stand in the same places on every layout of this record, and seeds 4, 5
and 11 read again on the second drew the same cells) picked seeds 2 and 11, which
then ran in full on the final layout beside the recorded run
(``signoff run signoff/potomac_b2.toml -j 3 --only drc --seed N --out
build/signoff/b2-drc-seedN``)::

    drc_cells: build/signoff/potomac_b2/drc: 216 windows, 83 hold followed cells, 1971 cells drawn, 1971 new, 1971 of 2150 so far
    drc_cells: build/signoff/b2-drc-seed2/drc: 216 windows, 79 hold followed cells, 1922 cells drawn, 173 new, 2144 of 2150 so far
    drc_cells: build/signoff/b2-drc-seed11/drc: 216 windows, 83 hold followed cells, 1945 cells drawn, 6 new, 2150 of 2150 so far
    drc_cells: 0 followed cells in no drawn window

Both passed with no marker beyond the stock blocks' rules (151,585 and 152,414
stock markers, against 150,623 in the default draw). Without seed 11 the
script fails, with six cells of cluster 44 left. The three draws hold 349
distinct windows of the 1,080 (32.3%); the rest of the die had no rule check
beyond the router's.

Release run
-----------

On a clean clone of the release commit 3c4701c, with ``build/`` linked to a
new, empty folder::

    make b2-signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8
    make b2-release-views
    make handoff-docs-b2

The first rebuilt every stage and ended in SIGNOFF PASS with the release bars::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potomac_b2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: signoff/potomac_b2.toml SIGNOFF PASS

Every own check passed, with the same figures as the recorded run. The lock
check was not applicable there, because the clone's folder has nothing beside
it that holds the lock; the recorded run in the project's own checkout compared it and
passed (3 of 3). The final files equal the recorded build's by hash:
``11_eco.def`` 47ced9a6, ``11_eco.v`` 3a30c366, ``11_eco.gds`` 3c729c04. The
views stage rebuilt no layout stage and passed its check, and the hand-off
documents were rewritten byte for byte: ``git status`` printed nothing.

CI
--

``.ci/run`` on a clean clone of commit 262a98a passed 16 of 16 steps in 885 s,
and on a clean clone of 3c4701c 16 of 16 in 1,044 s (beside the release run),
the derivative's case check among them. In both clones the lock was not
compared, for the reason above.
