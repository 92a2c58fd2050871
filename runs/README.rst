Runs
====

One row a run that decided something. Slack is the worst at SS for setup and at
FF for hold, in ps, in the functional mode; placement rows use ideal clocks.
Cell area is the standard cells' (macros, taps and fill aside), in um^2. The
record named in the last column gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - Synthesis, B = 2
     - RTL before commit 9ad993d
     - Detailed placement
     - +38.0
     - 0
     - -3.6
     -
     -
     - 8,891
     - first-synthesis.rst
   * - Synthesis, B = 1
     - e9e1664
     - Detailed placement
     - +34.4
     - 0
     - -1.8
     -
     -
     - 8,156
     - first-synthesis.rst
   * - Bench, whole
     - 5fd65f8 to 07f2c22
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - workload-error-sum.rst
   * - First route
     - placement of e9e1664, stage scripts of aa6858c
     - Routed, sign-off timing
     - +38.1
     - 0
     - -6.3
     - 0
     - 0
     - 9,697
     - routing.rst
   * - First route, port buffers renamed
     - as above with the stitch fix of aa6858c
     - Routed, sign-off timing
     - +38.1
     - 0
     - +10.2
     - 0
     - 0
     - 9,697
     - routing.rst
   * - Whole sign-off of the frozen design
     - 88606bc
     - ECO, whole sign-off (partly read)
     - +49.8
     - 0
     - +12.1
     - 0
     - 0 (flow's router check)
     - not read
     - whole-signoff.rst
