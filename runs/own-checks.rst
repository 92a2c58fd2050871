Own checks on bad inputs
========================

Every check that the project writes was run once on an input made wrong on
purpose, in a scratch copy, and failed as it should. None of these inputs is
kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan and scan check
     - ``cap_valid`` moved to the north edge, one store SRAM turned to R180, one
       scan input pin opened; then a missing DEF
     - four items failed (macro orientation, pins facing channels, pin sides,
       scan chains), exit 1; exit 2 for the missing DEF
   * - Reset X check
     - the RTL without the ``ahb_readyout`` reset; a placed netlist with that
       flop's D tied to its own QN; a clock gate enable on a register that is
       never reset; a hanging and a crashing simulator
     - "ahb_readyout unknown in 207 samples"; the same on the netlist; eight
       gates unknown; a time-out and a crash, each a failure
   * - Scan flush
     - a broken link, an added inverter, a flop on no chain, a chain list off
       by one, an hclk chain holding a clk flop; on the real netlist one SI tied
       to 0
     - each failed, the real one with "705 flops where 747 are listed"
   * - Clock insertion and skew
     - a limit of 1 ps; a missing layout, SPEF or clock name
     - failed at every corner; each missing input failed
   * - SRAM clock pin slew (part of the clock check)
     - the routed layout of commit 88606bc with its sign-off extraction, where
       the lower store SRAMs' leaf buffers sit 80 to 88 um from their pins
     - "2 SRAM clock pins have a slew over 60 ps at TT" (65.9 and 92.3 ps),
       exit 1
   * - Vt share
     - NAND2 cells renamed to SLVT in a small DEF; truncated DEF and netlist
     - 43.48% against 28% failed; the truncated files failed
   * - IR map
     - a renamed column, a missing current file, an unreadable number, a NaN, a
       supply below the solved voltage
     - each failed
   * - Case check (``make_cases.py --check``)
     - an edited, a missing and a stale case file
     - exit 1 each time
   * - Bump source check (``make pdn``)
     - no committed ``signoff/power_sources.toml``
     - "the bump sources differ", exit 1
   * - Supply connection check at the end of the grid stage
     - the store channel's rows with only one M5 strap pair in three crossing
       the channel, so that their rails reach no strap
     - "supply VDD is not connected", 315 parts cut off, exit 1
