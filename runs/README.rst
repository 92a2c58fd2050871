Runs
====

One row a run that decided something. Slack is the worst at SS for setup and at
FF for hold, in ps, in the functional mode; placement rows use ideal clocks.
Cell area is the standard cells' (macros, taps and fill aside), in um^2. The
record named in the last column gives the cause and the fix.

``signoff.csv`` holds the main figures of the last whole sign-off run. The
sign-off command writes it (``make signoff SIGNOFF_FLAGS=--record``), and its
``record`` check holds later runs to it within 2%; it is not edited by hand.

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
   * - Grid trial A, one strap pair in two over the butterfly channel
     - frozen netlist of 23bfe60, grid settings as named
     - Routed, sign-off ``ir``
     - +32.3 (flow)
     - 0
     - +5.9 (flow)
     - 0
     - 0 (flow's router check)
     -
     - grid-channel.rst
   * - Grid trial B, every M5 and M6 pair over the butterfly channel
     - as above
     - Routed, sign-off ``ir``
     - +32.1 (flow)
     - 0
     - +13.0 (flow)
     - 0
     - 0 (flow's router check)
     -
     - grid-channel.rst
   * - Grid trial C, B with rows in the store channel
     - as above
     - Routed, sign-off ``ir`` and ``drc``
     - +31.6 (flow)
     - 0
     - +12.7 (flow)
     - 0
     - 0
     -
     - grid-channel.rst
   * - Whole sign-off, SIGNOFF PASS
     - e433b60
     - ECO, whole sign-off and own checks
     - +39.7
     - 0
     - +9.2
     - 0
     - 0
     - 9,780
     - signoff-pass.rst
   * - Bench, whole, zero-mean halving and centered refit
     - 3ef5ba1 (and its RTL with either fix taken back)
     - RTL simulation, synthesis
     -
     -
     -
     -
     -
     -
     - halving-refit.rst
   * - Capture and derotator region
     - 1684803
     - ECO, sign-off ``slack``
     - +42.9
     - 0
     - +10.5
     - 0
     - 0 (flow's router check)
     - 9,846
     - capture-placement.rst
   * - Clock trunk split into bay taps
     - da930e8
     - ECO, routed timing run (``slack``) and clock-tree check
     - +35.2
     - 0
     - +10.3
     - 0
     - 0 (flow's router check)
     - 9,752
     - clock-insertion.rst
   * - Clock gating of the held registers
     - b40b03c, closure build
     - Synthesis; final netlist of the closure build
     -
     -
     -
     -
     -
     -
     - clock-gating.rst
   * - SLVT clock tree on the gated RTL
     - 4352a30
     - ECO, routed timing run (``slack``) and clock-tree check
     - +31.6
     - 0
     - +12.2
     - 0
     - 0 (flow's router check)
     -
     - clock-insertion.rst
   * - Mutants and DRC windows, seeds 2 to 5
     - c486302 to 5d3c5f3 (mutants), 64e505a (DRC)
     - ``--only mutants`` and ``--only drc``
     -
     -
     -
     -
     - 0 on 439 of 1,080 windows
     -
     - drc-mutant-draws.rst
   * - Mutants of six draws after the phasor case and reset sweeps
     - a275600
     - ``--only mutants``, seeds 1, 3 and 5
     -
     -
     -
     -
     -
     -
     - surviving-mutants-resets.rst
   * - Closure sign-off, SIGNOFF PASS
     - 5d3c5f3, clean clone
     - ECO, whole sign-off with ``--record`` and own checks
     - +31.6
     - 0
     - +12.2
     - 0
     - 0
     - 9,852
     - closure-signoff.rst
   * - Release 1.0, SIGNOFF PASS with the release bars
     - 603883d, clean clone
     - ECO, whole sign-off with ``--release``, own checks and views
     - +31.6
     - 0
     - +12.2
     - 0
     - 0
     - 9,852
     - release-1.0.rst
   * - Timing model at the ports, both modes
     - 3353005 on the release 1.0 build of 603883d
     - Views and their check
     -
     -
     -
     -
     -
     -
     - timing-model.rst
   * - Bench, exact coefficients and dead tones
     - 04f1d61, 6ef6f01 (and the frozen RTL with either reciprocal mutant)
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - reciprocal-dead-tone.rst
   * - Bench, dead even tone after a 2x LTF
     - a1765c6, 18a6ec7 (and a copy with the model skipping a dead neighbor)
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - dead-even-neighbor.rst
   * - Mutants, default draw and seeds 1 to 5, final tests
     - b9390c1
     - ``--only mutants``
     -
     -
     -
     -
     -
     -
     - mutant-draws-final.rst
   * - Release 1.0.1, SIGNOFF PASS with the release bars
     - 2615219, clean clone
     - ECO, whole sign-off with ``--release``, own checks and views
     - +31.6
     - 0
     - +12.2
     - 0
     - 0
     - 9,852
     - release-1.0.1.rst
   * - Bench, dead-neighbor ECO on the patched copy
     - 9cae623 (and the frozen RTL with the ECO cases)
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - eco-dead-neighbor.rst
   * - Layout ECO prototype for the dead neighbor, whole cones
     - a48df33 on the release 1.0.1 database
     - ECO, ``--only frozen,equiv,slack,electrical,clocks,placement,routing``
     - +54.5
     - 0
     - +12.2
     -
     - 0
     - 9,928
     - eco-dead-neighbor.rst
   * - Release 1.1, SIGNOFF PASS with the release bars in both configurations
     - e192fbd, clean clone
     - Whole sign-off of the release and of the ECO with ``--release``, own checks and views
     - +54.5
     - 0
     - +12.2
     - 0
     - 0
     - 9,928
     - release-1.1.rst
   * - Minimal layout patch for the dead neighbor, proven points
     - 1e07dd6 on the release 1.1 database
     - ECO, ``--only frozen,equiv,slack,electrical,clocks,placement,routing``, ``gatesim`` and ``lvs,drc``
     - +31.6
     - 0
     - +12.2
     -
     - 0
     - 9,858
     - eco-minimal-patch.rst
   * - Bench, fabric reset over a held store read, and the slow core clock
     - 9cc4fa3 and the fix of the slow run's clock (and the frozen RTL with either fabric-side change made by hand)
     - RTL simulation; ECO, ``--only design,bench``
     -
     -
     -
     -
     -
     -
     - fabric-reset-held-read.rst
   * - Bench, exact store sums
     - 51c5d37, 614aaaa (and the cases of 9f37236)
     - RTL simulation; ECO, ``--only design,bench``
     -
     -
     -
     -
     -
     -
     - exact-store-sums.rst
   * - Spare cells for metal-only fixes, 49 clusters on the ECO layout
     - e318389 on the release 1.1 ECO database
     - ECO with spares, ``--only frozen,equiv,placement,routing,electrical,clocks,slack``
     - +54.1
     - 0
     - +12.2
     -
     - 0
     - 10,157
     - spare-cells.rst
   * - Byte-identical builds in two folders
     - 9af2b9b and e5b9316 in two clean clones; the release build of 36c75d0 against the main checkout's build
     - GDS, the ECO's patch step and the views; the release's final files
     -
     -
     -
     -
     -
     -
     - reproducible-build.rst
   * - Hand-off figures generated from the released views
     - 36c75d0 (views), 5c8626d (generator)
     - ``make views``, ``make handoff-docs``
     -
     -
     -
     -
     -
     -
     - handoff-figures.rst
   * - Release 1.2, SIGNOFF PASS with the release bars in both configurations
     - 36c75d0, clean clone
     - Whole sign-off of the release and of the ECO with the spares with ``--release``, own checks, views and hand-off figures
     - +31.1
     - 0
     - +12.2
     - 0
     - 0
     - 10,083
     - release-1.2.rst
   * - Point proofs of the dead-neighbor patch in the equivalence tool
     - 3a98348 on the release build's ECO stages
     - ``make eco-points``, ``make eco-points-bad-inputs``
     -
     -
     -
     -
     -
     -
     - eco-points-equivalence.rst
   * - Bench, small channel estimates
     - 730ce16, 2701b24 (and two copies of the patched RTL with a zero test changed by hand)
     - RTL simulation; ECO, ``--only design,bench``
     -
     -
     -
     -
     -
     -
     - small-estimates.rst
   * - Bench, flatness floor of release 1.3
     - 8bbae4f, 09f8fb7 (and the fix's bench on release 1.2's RTL and cases, and three changes of the floor by hand)
     - RTL simulation; the fix, ``--only design,bench`` and ``--only coverage,mutants``
     -
     -
     -
     -
     -
     -
     - flat-floor-bench.rst
   * - Spare cells at placement, 46 clusters on release 1.2's placement
     - 4ee39d9 on the release build's placement, ``spares_at_placement`` set
     - Routed and final database, own checks
     - +45.7
     - 0
     - +11.4
     -
     - 0
     - 10,179
     - spares-at-placement.rst
   * - DRC draws on release 1.2's layout, seeds 2 and 3
     - the release build of 3ce25d1
     - ``--only drc --seed N``, every spare and patch cell drawn
     -
     -
     -
     -
     - 0
     -
     - drc-spare-windows.rst
   * - Derivative, first synthesis and floorplan, capture SRAMs flipped and lifted against the release's orientation
     - 111f0b6
     - Detailed placement and a global route
     - +37.1 (+28.1)
     - 0
     -
     - 2 (1)
     -
     -
     - b2-synthesis-floorplan.rst
   * - Derivative, first whole sign-off run, no spares
     - 895b057
     - Whole sign-off and own checks, record not yet written
     - +41.3
     - 0
     - +11.7
     - 0
     - 0
     - 10,670
     - b2-whole-signoff.rst
   * - Derivative, whole sign-off run with spares at placement, SIGNOFF PASS
     - c7d73a2
     - Whole sign-off with ``--record`` and own checks, views
     - +53.4
     - 0
     - +8.0
     - 0
     - 0
     - 10,974
     - b2-whole-signoff.rst
   * - Derivative, trial builds of placement for routes (router's adjustment, density, routability aim)
     - 0579282 with trial settings
     - Global route of the routing stage
     - +16.0 to +35.7
     -
     -
     - 7 to 0
     -
     -
     - b2-channel-overflow.rst
   * - Derivative, trial builds with port budgets against each corner's reference register
     - 0579282 with trial settings
     - Sign-off ``--only slack`` on the routed layout
     - +34.7 to +40.3
     - 0
     - +10.3 to +11.7
     - 0
     -
     -
     - b2-port-hold.rst
   * - Derivative, whole sign-off run on the final layout, SIGNOFF PASS
     - 53342d4
     - Whole sign-off with ``--record`` and own checks, views
     - +36.4
     - 0
     - +10.6
     - 0
     - 0
     - 10,873
     - b2-whole-signoff.rst
   * - Derivative, DRC draws over the spare cells (default, seeds 29, 4, 14)
     - 53342d4
     - DRC
     -
     -
     -
     -
     - 0
     -
     - b2-drc-spare-windows.rst
   * - Derivative release 1.0, clean clone, ``--release``, SIGNOFF PASS
     - 20a5022
     - Whole sign-off with the release bars and own checks, views, hand-off documents
     - +36.4
     - 0
     - +10.6
     - 0
     - 0
     - 10,873
     - b2-whole-signoff.rst
   * - Release 1.3 points and metal patch, trial timing on the nearest spares
     - 7088e13 on release 1.2's final layout
     - ``make metal-points``, ``make metal-points-bad-inputs``; ``make metal-patch-timing``, paths through the patch on placement estimates
     - -15.8
     -
     - +55.7
     -
     -
     -
     - flat-floor-points.rst
   * - Release 1.3 metal-only layout, frozen and slack checks
     - 7b79956 on release 1.2's final layout
     - ``make metal-layout``, ``make metal-masks``; sign-off ``--only frozen,slack``
     - +31.1
     - 0
     - +12.2
     - 0
     - 0
     - 10,083
     - metal-route.rst
   * - Release 1.3 first whole sign-off, drc failed on one V1 corner marker
     - ddf297c
     - Whole sign-off with own checks
     - +31.1
     - 0
     - +12.2
     - 0
     - 1
     - 10,083
     - release-1.3.rst
   * - Release 1.3 whole sign-off with the V1 corner check, recorded
     - 2fd0522
     - Whole sign-off with own checks, ``--record``
     - +31.1
     - 0
     - +12.2
     - 0
     - 0
     - 10,083
     - release-1.3.rst
   * - Release 1.3 release run, releases 1.0.1, 1.2 and 1.3 from an empty build folder
     - aca5284, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``, three whole sign-offs with own checks
     - +31.1
     - 0
     - +12.2
     - 0
     - 0
     - 10,083
     - release-1.3.rst
   * - Release 1.3 drc draws with seeds 2 and 3 over the patch
     - aca5284, clean clone, fix layout
     - sign-off ``--only drc --seed N``; ``scripts/drc_changes.py``
     -
     -
     -
     -
     - 0
     -
     - release-1.3.rst
   * - Release 1.4 bench, error_sum on release 1.3's RTL and on the patched RTL
     - 62034e8 (``make exact-bench-old-rtl``), be66d01
     - RTL simulation, sign-off ``--only design,bench``
     -
     -
     -
     -
     -
     -
     - release-1.4.rst
   * - Release 1.4 first layout, spares at placement; views failed on the model's clock insertion
     - 6f97630
     - Whole sign-off with ``--record`` and own checks, views
     - +45.5
     - 0
     - +7.4
     - 0
     - 0
     - 10,118
     - release-1.4.rst
   * - Release 1.4 trials: tree skew limit 30 and 20 ps, spares after routing
     - 6f97630 with trial settings
     - Routing; sign-off ``slack`` for the spares trial
     - +41.6 (spares trial)
     - 0
     - +4.6 (spares trial)
     - 0
     - 0
     -
     - release-1.4.rst
   * - Release 1.4 with the SRAM clock balance in the ECO stage, SIGNOFF PASS
     - b57a35a
     - Whole sign-off with ``--record`` and own checks, views, hand-off documents
     - +45.5
     - 0
     - +7.4
     - 0
     - 0
     - 10,118
     - release-1.4.rst
   * - Release 1.4 drc draws with seeds 2 and 3
     - the layout of b57a35a
     - sign-off ``--only drc --seed N``
     -
     -
     -
     -
     - 0
     -
     - release-1.4.rst
   * - Release 1.4 release run, SIGNOFF PASS with the release bars
     - 5171288, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release``, own checks, views, hand-off documents
     - +45.5
     - 0
     - +7.4
     - 0
     - 0
     - 10,118
     - release-1.4.rst
   * - Derivative 1.1 bench, error_sum on the RTL without the exact error sum and with it
     - e1d9833 (``make b2-bench-old-rtl``, ``make b2-bench``)
     - RTL simulation, sign-off ``--only design,bench``
     -
     -
     -
     -
     -
     -
     - b2-exact-error.rst
   * - Derivative 1.1 first layout; clock tree check failed, insertion 354.3 ps at SS
     - 7b575ff
     - Whole sign-off with own checks (figures not kept)
     - +38.0
     - 0
     - +12.1
     - 0
     - 0
     - 10,966
     - b2-exact-error.rst
   * - Derivative 1.1 with the capture SRAMs' own clock tap; views failed on the clock insertion
     - 0c51b74
     - Whole sign-off with ``--record`` and own checks, views
     - +59.9
     - 0
     - +11.9
     - 0
     - 0
     - 10,961
     - b2-exact-error.rst
   * - Derivative 1.1, ECO centring at SS; views failed at TT and FF
     - 262a98a
     - Whole sign-off with ``--record`` and own checks, views
     - +59.9
     - 0
     - +7.3
     - 0
     - 0
     - 10,961
     - b2-exact-error.rst
   * - Derivative 1.1, ECO centring at SS and FF, SIGNOFF PASS
     - eb3c476
     - Whole sign-off with ``--record`` and own checks, views, hand-off documents
     - +59.9
     - 0
     - +10.3
     - 0
     - 0
     - 10,961
     - b2-exact-error.rst
   * - Derivative 1.1 drc draws with seeds 2 and 11
     - the layout of eb3c476
     - sign-off ``--only drc --seed N``
     -
     -
     -
     -
     - 0
     -
     - b2-exact-error.rst
   * - Derivative release 1.1 release run, SIGNOFF PASS with the release bars
     - 3c4701c, clean clone
     - ``make b2-signoff SIGNOFF_FLAGS=--release``, own checks, views, hand-off documents
     - +59.9
     - 0
     - +10.3
     - 0
     - 0
     - 10,961
     - b2-exact-error.rst
