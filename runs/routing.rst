First routed layout
===================

The placed design of the first one-butterfly synthesis was taken through the
clock tree, repair, global and detailed routing, fill and the GDS merge, and then
timed by the sign-off command (``--only slack,electrical,clocks,routing,placement``).

Result
------

Global routing ended with no overflow, and detailed routing with no violation;
the sign-off router check also found none. Setup met at SS with +38.1 ps, and
clock latency was 304 ps with 23.7 ps of skew.

Hold at FF failed at three endpoints, by up to 6.3 ps, all behind the scan input
ports. The stitching step had named the port buffers and their nets after the
ports, brackets included (``scan_in[12]_buffer``). The sign-off timer could not
match those names in the extracted parasitics, so it timed the nets without
wires and the flow's own timing, which read them from the database, disagreed.

Fix
---

The port buffers and their nets are now named without brackets
(``scan_in12_buffer``). With the names changed, sign-off timing passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup, SS, func
     - +38.1 ps
     - +38.1 ps
   * - Hold, FF, func and shift
     - -6.3 ps (3 endpoints)
     - +10.2 ps
   * - Clock insertion at SS, registers and SRAM pins
     - 321.9 ps
     - 321.9 ps
   * - Clock skew at SS
     - 52.7 ps
     - 52.7 ps

Still open from this run: the two lower store SRAMs have no row within 78 to
88 um of their clock pins, so their leaf buffers sit far away and the pin slew at
TT reads 61 and 88 ps, over the plan's 60 ps for SRAM clock pins (design review,
row 10). The sign-off slew check counts registers only and passes. Rows with taps
in the store channel brought every SRAM clock pin to 38 ps or less in a trial,
but need power rails that reach a strap, which the grid does not yet give them.
