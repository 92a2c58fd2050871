Supply straps over the butterfly channel and rows in the store channel
=====================================================================

The whole sign-off of commit 88606bc left two misses in the layout: VDD dropped
16.94 mV (2.42% of 0.7 V) against 2.4% in the butterfly channel, and the lower
store SRAMs' clock pins slewed over the 60 ps bar of review finding 10 at TT.

Cause
-----

The grid let only one M5, M6 and M7 strap pair in three cross the butterfly
and store channels, to leave tracks for the 256-bit buses. In the butterfly
channel, which holds the FFT datapath, a cell's rail then lay up to 8 um from
the nearest M5 strap of its net instead of 2.7 um, and the drop along the M1
and M2 rails grows with the square of that distance. The drop map of that run
shows horizontal bands across the channel's west half, one for each busy row.

The store channel had no rows: the row pieces between its halos (8 um) were
narrower than the minimum row width of 14 um, so the nearest row to the lower
store SRAMs' clock pins lay above the upper SRAMs, 80 to 88 um away.

Trials
------

Three variants of the frozen netlist went from the floorplan to GDS with four
threads (eight in detailed routing), and the sign-off command measured each
with ``--only ir`` on the routed database (``-D final=10_final``). Slack is
the flow's own after detailed routing.

.. list-table::
   :header-rows: 1

   * - Variant
     - Strap pairs crossing the butterfly channel (M5, M6, M7)
     - Store channel
     - VDD drop
     - VSS drop
     - Setup, hold
     - Routing
   * - A
     - one in 2, 2, 2
     - as before
     - 17.1 mV, 2.44%
     - 8.7 mV, 1.25%
     - +32.3, +5.9 ps
     - no overflow, 0 violations
   * - B
     - every pair on M5 and M6, one in 3 on M7
     - as before
     - 11.1 mV, 1.59%
     - 8.7 mV, 1.25%
     - +32.1, +13.0 ps
     - no overflow, 0 violations
   * - C
     - as B
     - rows kept (minimum row width 7 um), soft blockage, every M5 pair crossing
     - 11.0 mV, 1.57%
     - 8.7 mV, 1.25%
     - +31.6, +12.7 ps
     - no overflow, 0 violations

In all three the worst VDD point lay at the foot of the upper memory A SRAM,
by the channel's west pins at (210.7, 86.1) um, and the worst VSS point inside
an upper store SRAM. Variant A shows that halving the widened pitch does not
help: the rails between the remaining straps still carry the channel's current.

In variant C the lower store SRAMs' leaf buffers stand beside their pins, and
the project's clock-tree check (TT extraction of the trial) gave a worst SRAM
clock pin slew of 25.6 ps at SS, 19.6 at TT and 16.6 at FF, where the layout of
88606bc gave 65.9 and 92.3 ps at TT on the two lower store SRAMs. The first
try at C kept a minimum row width of 7.9 um, and the row cutter still dropped
the 7.94 um pieces, so no row was added and one lower store SRAM's leaf buffer
went 80 um west into the butterfly channel; 7.0 um keeps the pieces and still
drops the 4.86 um gaps between macros that stand back to back.

Decision
--------

Variant C went into the flow (commits 8729c42 and dd7fa14). The whole sign-off
run that follows judges it.
