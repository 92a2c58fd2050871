Two-butterfly derivative: first synthesis and floorplan
=======================================================

The derivative's RTL (``make b2-rtl``: the frozen RTL, the ECO's patches and
the top's default at 2) was synthesized once with the release's script and
settings (``make b2-synth``, commit 111f0b6)::

    Note: [FLOW-040] 64642 cells, 11354 of them registers, area 51192.2; the clock of 1000 ps is met with 18 ps to spare, by an estimate of the layout

Release 1.2's RTL gives 59,093 cells, 10,891 registers and 50,486.5 um^2 with
the same script. Each unit synthesized alone (``make unit-cells``) shows the
growth in the FFT alone: 11,036 to 16,633 cells and 1,918 to 2,381 registers
(the specification's section "Two-butterfly derivative" has the table).

Outline
-------

The floorplan stage derives the outline from the netlist, and the settings
file fixes it before the first layout::

    Floorplan: cells 9054 um2, scan 828 um2 on 11354 flops, spares 245 um2, macros 42666 um2
    Floorplan: 52% gives a core of 390.26 x 260.28 um
    Floorplan: core 390.26 x 260.28 um, die 394.58 x 264.60 um, 52.0% of the core
    Floorplan: 8.86 um between macros that stand back to back

The die is 394.578 x 264.600 um (104,405 um^2), 0.1% over the planned
104,300 um^2. The grid stage wrote the same 8 x 5 bumps of the release's
50 um grid, 160 source points a rail, as ``signoff/potomac_b2.power_sources.toml``.

Capture SRAMs
-------------

The release places the capture SRAMs with their pins at the bottom, and its
capture region above them made the capture SRAM nets about 15% longer (run
record "Capture and the derotator over the capture SRAMs"). A first trial
flipped them (R180 and MX) so that the data pins face the region. The power
grid stage then failed, because the SRAM grid was defined for R0 and MY alone
(``PSM-0069``, 6 capture SRAMs cut off from VDD and VSS), and after that was
widened to every upright orientation the clock tree stage stopped::

    Error: cts.tcl, 125 leaf buffer capture_banks_0_buffer_ram_clock10293 stands 192.9 um from its SRAM clock pin

The SRAM's clock pin lies at the top of its pin edge (y 164.7 of 166.6 um), so
a flipped SRAM has it at the bottom of the core, where no row lies within
reach. The SRAMs are now also lifted by 16 rows (4.32 um), which leaves rows
under them for the leaf buffers. The release's floorplan, with neither
setting, was placed from the same netlist for comparison
(``scripts/capture_figures.tcl`` on each placement, no spares):

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - Release's orientation
     - Flipped and lifted
   * - Capture SRAM nets, half-perimeter
     - 62,311 um
     - 35,711 um
   * - Capture SRAM nets, global route
     - 63,765 um
     - 36,664 um
   * - Worst slack into and out of the capture SRAMs, SS, global route
     - +261.4 ps
     - +295.2 ps
   * - Capture port worst slack, SS, global route
     - +242.2 ps
     - +237.1 ps
   * - Worst setup at SS, ideal clocks
     - +28.1 ps
     - +37.1 ps
   * - Global-route overflow, whole die
     - 1
     - 2
   * - Density in the butterfly channel, mean and peak bin
     - 0.362, 0.809
     - 0.367, 0.842

The flipped SRAMs take 43% less wire and keep the timing, so the derivative
keeps them. Both overflows are single gcell edges. The clock tree then built
with the capture SRAMs' leaf buffers under them, and the routed layout met
setup by +41.3 ps and hold by +11.7 ps at sign-off.

Butterfly channel
-----------------

The core is 3.834 um wider than the release's, and it all goes to the
butterfly channel (63.834 um), since the second butterfly adds 715 um^2 of
cells there and the wider channel 653 um^2 of rows. The placed density in the
channel rose from the release's 0.313 to 0.367, under the north centre's
0.384, and global route left one full gcell edge in the channel. No other bay
showed congestion that called for the width.

Not checked
-----------

Each placement ran once with the default seed. The comparison ran before the
spare cells joined the placement.
