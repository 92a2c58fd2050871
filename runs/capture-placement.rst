Capture and the derotator over the capture SRAMs
================================================

The plan places capture and the derotator above the six capture SRAMs, by the
capture pins on the west edge. In the placed design of commit e433b60 they sat
in the north centre instead, the strip above the capture bay was nearly empty,
and the centre of the north strip and the butterfly channel held the densest
logic.

Cause
-----

Synthesis names only registers and wrapped cells after their unit, so the
figures below give every other cell the unit of the nearest named cell. Counted
so on the placed design of e433b60, the nets that join capture and the
derotator to other units are mostly the sequencer's and the FFT's:

.. list-table::
   :header-rows: 1

   * - Other end
     - Nets
     - Pins
     - Mean pin position (um)
   * - ``sequencer``
     - 806
     - 3,537
     - (209, 206)
   * - ``fft``
     - 381
     - 3,220
     - (220, 110)
   * - ``regs``
     - 248
     - 1,837
     - (226, 215)
   * - ``summary``
     - 76
     - 162
     - (250, 225)
   * - ``tone``
     - 53
     - 281
     - (234, 197)
   * - Ports
     - 49
     - 49
     - (39, 149)

Nothing but the capture ports holds the two units in the west, so the placer
pulled the derotator toward the sequencer and the FFT's input.
It also put 218 of the 234 loads of the capture SRAMs' read data pins
(``rd_out``) at the south end of the butterfly channel (x 200 to 240 um, y 0 to
80 um). Those pins lie on the lowest 68 um of each SRAM, and that corner is the
nearest row area to them, because the capture channels have no rows.

Fix
---

Global placement now keeps both units in an inclusive region. The region is
found by query on every run: it spans the core's west edge to the east edge of
the last capture SRAM, and reaches from the SRAMs' 2 um halo up to the highest
``cap_*`` pin, or higher if the cells would fill more than half of it. Its
members are the cells named ``capture.*`` and ``derotator.*`` and the unnamed
logic and port buffers whose every load is already a member. Other units may
still place cells inside it. The run gave::

    Capture region: 8120 cells, 1337 um2, in (2.16 170.76) to (165.86 217.46) um, 17% full

The floorplan check (``make check-floorplan``) now fails when a named cell of
the two units lies outside the area above the capture SRAMs. On the placed
design of e433b60 it failed as expected::

    check: capture placement: FAIL (931 of 1651 cells of capture.* derotator.* outside the area above the capture SRAMs ...)

A trial placement with ``capture_region_units`` set to ``capture.*`` alone
moved the read registers north as well, but left the derotator in the north
centre (density 0.454 there), so both units are kept.

Results
-------

The placement and global-route figures come from ``make capture-figures``,
run on the build of e433b60 for the first column and on the build of commit
1684803 for the second. Its global route takes the routing stage's layers and
capacity adjustment on the clock-tree database, without repair. Density is the
cell area over the row area of 10 um bins. The routed figures come from
``make eco LAYOUT_THREADS=4 SIGNOFF_CORES=4 ROUTE_THREADS=4`` on the same
commit, in which the sign-off command (``--only slack``) times the routed
design.

.. list-table::
   :header-rows: 1

   * - Figure
     - e433b60
     - Region
   * - Capture port worst slack at SS, placement
     - +248.3 ps
     - +256.9 ps
   * - Capture port worst slack at SS, global route
     - +242.0 ps
     - +225.3 ps
   * - Worst slack at SS into and out of the capture SRAMs, global route
     - +241.9 ps
     - +250.2 ps
   * - Capture SRAM nets, half-perimeter at placement
     - 48,843 um
     - 57,391 um
   * - Capture SRAM nets, global route
     - 50,829 um
     - 58,541 um
   * - Global-route overflow in tracks, north strip (whole die)
     - 2 (2)
     - 3 (3)
   * - Density above the capture bay at placement, mean and peak bin
     - 0.051, 0.789
     - 0.097, 0.578
   * - Density in the north centre at placement, mean and peak bin
     - 0.448, 0.824
     - 0.402, 0.825
   * - Density in the butterfly channel at placement, mean and peak bin
     - 0.282, 0.829
     - 0.313, 0.835
   * - Routed setup at SS, sign-off
     - +39.7 ps
     - +42.9 ps
   * - Routed hold at FF, sign-off
     - +9.2 ps
     - +10.5 ps
   * - Capture port worst slack at SS, sign-off
     - +269.9 ps
     - +253.4 ps
   * - Routed setup at SS and hold at FF, the flow's own timing
     - +31.6, +12.7 ps
     - +33.0, +10.5 ps
   * - Gcell edges over capacity after the router's repair, all with free tracks
     - 6
     - 1
   * - Detailed routing violations
     - 0
     - 0
   * - Standard cell area after the ECO (taps and fill aside)
     - 9,780 um^2
     - 9,846 um^2

The region relieves the north centre and fills the strip above the capture
bay, and timing and routing close as before. It costs 15 to 18% more wire on
the capture SRAM nets, because the read data now climbs the capture channels
from the bottom of the SRAMs to the region. By that figure alone the placer's
own position was better. The capture ports keep over 220 ps of slack either
way, and the overflow stays at a few gcell edges that all have free tracks.

Not checked
-----------

Each layout was placed once, with the default seed, so the spread between
seeds is unknown and differences of a few picoseconds or a few gcell edges may
be noise. The whole sign-off did not run on this layout, so IR drop, DRC, LVS,
the clock figures, the electrical checks and equivalence were not checked, and
neither was the project's clock-tree script.
