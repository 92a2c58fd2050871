Clock insertion at the lower store SRAMs
========================================

The whole sign-off of commit e433b60 passed with a ``clk`` insertion delay of
337.4 ps at SS against the specification's 350 ps. The latest sink at every
corner was the lower west store SRAM's clock pin
(``tone_store.store_sram_0.ram/clk``). The figures below come from the
project's clock-tree check (``make clock-tree``), run on the final layout with
the sign-off parasitics of each corner, as the ``signoff`` target runs it.

Cause
-----

The path from the port to that pin, at SS on the sign-off parasitics of
e433b60. The layout tool's timer reports the falling edge here, so the delays
add up to 349.0 ps against the check's 337.4 ps on the rising edge.

.. list-table::
   :header-rows: 1

   * - Driver
     - Cell
     - Place (um)
     - Fanout
     - Load (fF)
     - Slew (ps)
     - Delay (ps)
     - Routed wire (um)
   * - Root buffer by the pin
     - BUFx16f
     - 185.8, 259.5
     - 1
     - 20.1
     - 18.9
     - 41.2
     - 151.7
   * - Trunk end (die center)
     - BUFx16f
     - 210.1, 130.9
     - 1
     - 11.7
     - 18.4
     - 56.1
     - 78.9
   * - Tree root
     - BUFx16f
     - 253.7, 167.4
     - 6
     - 43.8
     - 39.9
     - 41.1
     - 238.7
   * - Tree level 1
     - BUFx16f
     - 279.3, 187.7
     - 6
     - 28.4
     - 28.8
     - 43.7
     - 147.2
   * - Tree level 2
     - BUFx4
     - 345.6, 155.8
     - 1
     - 17.8
     - 54.6
     - 67.9
     - 72.3
   * - Cluster buffer
     - BUFx4
     - 346.9, 85.9
     - 2
     - 5.5
     - 24.6
     - 62.5
     - 6.0
   * - SRAM leaf buffer
     - BUFx16f
     - 345.5, 85.9
     - 1
     - 25.5
     - 25.6
     - 33.1
     - 3.4

The trunk ran from the root buffer beside the pin 152 um south to its end at
the die center, which the nearest row put in the butterfly channel at
(210.0, 131.0) um, below most of the sinks. The tree builder then placed its own
root 79 um back to the north-east, near the middle of the sinks, and the
branches to the lower SRAMs ran south a second time. The lower store SRAMs'
clock pins (y = 85.9 um, at the foot of the store channel) are the farthest
sinks from the port, 330 um away in x and y, and no register stands near them.
The tree reached the pair through two BUFx4 stages with a fanout of 1 and 2,
the first of which drove 72 um down the store channel (M2 to M7) at a slew of
54.6 ps. The path held seven buffers and about 460 um of wire between its pins,
and the tree builder balanced every other sink to it.

The store channel was not the cause. Its 637 rows of 7.9 um held 529 cells
after detailed placement (331 logic cells and 198 repair buffers), which fill
58 um^2 of about 1,365 um^2 of rows. Both lower leaf buffers stood within
4 um of their pins, and the lower west one's net was 3.4 um long.

Of the 10,795 sinks, 2,151 loads hang on ``clk`` directly (registers without a
gate, the clock gates and the 14 SRAM clock pins), and the rest sit behind
clock gates. The tree builder reports that the gates are reached 182.8 ps
before their last register, so the gated branches set the depth of the tree,
and the ungated sinks and the SRAMs are delayed to meet them.

Fix
---

The trunk now ends in three taps, one above each bay of SRAMs (capture,
working memories, store), 2.5 um above the bay's macros, at the middle of the
bay. The stage finds the bays from the macros by instance name. Every load of
``clk`` goes to the tap of the bay that its x falls in, with the edges half-way
between neighbouring bays, and the tree builder balances the three taps. The
east tap stands at the top of the store channel, 89 um above the lower store
SRAMs' pins. The clock-tree stage also stops when legalization moves an SRAM
leaf buffer more than 10 um from its pin. As before, the M6 and M7 restriction
of the trunk binds only the port's own net, and the nets from the root buffer to
the taps carry the tree builder's wider rule and run mostly on M5 to M7.

Four trunk structures besides that of e433b60 were built at the clock-tree
stage on its placement. The figures are the tree builder's own latency report
at SS, which read 336.9 ps for the tree that extraction later put at 337.4 ps.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Latency at SS (ps)
     - Skew (ps)
   * - One end at the die center (e433b60)
     - 323.7 to 336.9
     - 13.2
   * - One end above the macros at the die's middle
     - 302.1 to 313.3
     - 11.2
   * - No trunk buffer, the tree builder's root only
     - 278.3 to 295.6
     - 17.3
   * - Three bay taps
     - 276.9 to 294.4
     - 17.5
   * - Three bay taps without BUFx4 in the tree
     - 316.7 to 328.2
     - 11.5

The bay taps and the bare root come out alike. The taps were kept because their
places follow the macros alone, while the bare root follows the middle of the
sinks, which more clock gates in the RTL will move. Dropping BUFx4 added a
level to the tree. LVT remains the clock flavour, since the taps alone bring the
insertion under 320 ps, and SLVT clock cells would need their libraries in
every stage and in sign-off.

The clock-tree check estimated clock wires from placement with the platform's
average clock wire (51 ohm/um), which put the tree of e433b60 at 515.0 ps at
SS. It now uses the clock-tree stage's M5 wire, which gives 387.9 ps for the
same tree, still about 50 ps over extraction. At the clock-tree stage the check
therefore reads high, and the routed run below is the one that counts. On the
clock-tree stage of e433b60 the changed check ends with
``clock_tree_check: FAIL: clk misses its insertion or skew limit at SS``.

Result
------

``make eco`` on commit da930e8 (route, GDS, the routed timing run and the ECO,
which changed nothing) and then the clock-tree check with the routed timing
run's parasitics (``build/signoff/potomac-routed/parasitics``)::

    clock_tree_check: corner   earliest     latest       skew   SRAM early    SRAM late  result
    clock_tree_check: SS          243.7      283.1       39.4        255.4        274.8  ok
    clock_tree_check: TT          182.0      211.6       29.6        192.1        207.9  ok
    clock_tree_check: FF          147.9      172.6       24.7        156.9        169.7  ok
    clock_tree_check: PASS, insertion at most 350 ps and skew at most 80 ps at every corner, SRAM clock pin slew at most 60 ps at TT

.. list-table::
   :header-rows: 1

   * - Figure
     - e433b60, sign-off parasitics
     - Bay taps, routed timing run
   * - Insertion at SS, TT, FF (ps)
     - 337.4, 254.9, 208.1
     - 283.1, 211.6, 172.6
   * - Skew at SS, TT, FF (ps)
     - 52.4, 42.7, 36.8
     - 39.4, 29.6, 24.7
   * - Latest sink at SS
     - ``tone_store.store_sram_0.ram/clk``
     - ``tone_store.bus_record[8]`` (a register)
   * - Latest SRAM clock pin at SS (ps)
     - 337.4
     - 274.8
   * - Worst SRAM clock pin slew at TT (ps)
     - 19.6
     - 19.4
   * - Clock-tree check at the clock-tree stage, SS (ps)
     - 387.9, skew 51.8
     - 325.9, skew 45.8
   * - Setup at SS, ``func`` and ``shift`` (ps)
     - +39.7, +4,482
     - +35.2, +4,463
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +9.2, +9.2
     - +10.3, +10.3
   * - SLVT share
     - 0.00%
     - 0.00%
   * - Standard cells, area
     - 65,884, 9,780 um^2
     - 65,650, 9,752 um^2

Setup and hold are the ``slack`` check of the sign-off command on the routed
layout (``--only slack``, both modes, SS, TT and FF), and passed. The worst
setup path is ``tone.main_slot[9][0]`` to ``tone.mirror_second_10[30]``, and the
worst hold path ends at ``tone.power_accumulator[5]`` (SI).

With the clock gates and the capture region
-------------------------------------------

The same taps on the gated RTL with the capture region (commit 8eb6b93, routed
timing run's parasitics) gave 339.2 ps at SS, over the 320 ps aim::

    clock_tree_check: SS          287.2      339.2       52.0        290.9        339.2  ok
    clock_tree_check: SS: earliest at capture.skid_eop$_DFFE_PP_/CLK, latest at tone_store.store_sram_0.ram/clk

The latest register was ``derotator.phase_accumulator[10]`` at 338.3 ps, behind
the new ``derotator.phase_gate``. Its path runs through the west tap, three
levels of the tap's subtree (two of them BUFx4 with a fanout of one), the gate
and a BUFx16f in front of 32 flops::

     1   15.3   20.2   43.8  630.2 v clock_west8164/Y (BUFx16f_ASAP7_75t_L)
     1    5.2   22.9   38.3  734.4 v clkbuf_3_4__f_clock_west7863/Y (BUFx4_ASAP7_75t_L)
     1    4.1   20.5   38.9  773.3 v clkbuf_leaf_2_clock_west7863/Y (BUFx4_ASAP7_75t_L)
     1    4.4   41.6   33.8  807.2 v derotator.phase_gate.icg/GCLK (ICGx1_ASAP7_75t_L)
    32   22.1   25.3   37.2  844.3 v clkbuf_0__013193_/Y (BUFx16f_ASAP7_75t_L)

About 97% of the flops now sit behind a gate, so nearly every path has the
gate and its own subtree under the top tree, and the store SRAMs' path held a
chain of four BUFx4 in front of the east tap. Two tree builder options were
tried on the same placement: ``-delay_buffer_derate 0.5`` left the tree exactly
as it was (339.2 ps), and ``-no_insertion_delay`` stopped the builder from
balancing the gates' subtrees, which gave 464.6 ps and 231.1 ps of skew.

The tree's buffers were then taken from SLVT. The SLVT views are read in every
stage, and every SLVT cell is a dont_use cell for synthesis and repair, so the
clock tree stage alone places them. Synthesis and placement came out
unchanged, byte for byte. On the routed trial (``make routed-signoff``, then
the clock-tree check with its parasitics)::

    clock_tree_check: SS          251.5      284.9       33.4        251.5        279.4  ok
    clock_tree_check: TT          190.8      220.8       30.0        193.7        218.4  ok
    clock_tree_check: PASS, insertion at most 350 ps and skew at most 80 ps at every corner, SRAM clock pin slew at most 60 ps at TT

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT tree, gated RTL
     - SLVT tree, gated RTL
   * - Insertion and skew at SS (ps)
     - 339.2, 52.0
     - 284.9, 33.4
   * - Insertion and skew at TT (ps)
     - 256.8, 42.6
     - 220.8, 30.0
   * - Worst SRAM clock pin slew at TT (ps)
     - 26.9
     - 25.9
   * - Setup at SS, hold at FF, ``func`` (ps)
     - +36.5, +9.1
     - +31.6, +12.2
   * - SLVT cells
     - 0
     - 503 (0.75%)

The whole sign-off of the closure build gives the final figures (run record
"Closure sign-off").

Not checked
-----------

The whole sign-off and the other own checks (reset X, scan flush, IR map) were
not run on the trial layouts above. The taps have been built on these two
placements only.
