Spare cells at placement
========================

The two-butterfly derivative designs its spare cells in, so they must stand in
the layout from placement on, tied, routed with the design and kept out of the
clock tree and the scan chains. The commits up to 4ee39d9 move the cluster
code of the ECO's spare stage into ``flow/spare_cells.tcl`` and let the
detailed placement stage call it when ``spares_at_placement`` is set
(specification, Spare cells).

Release files
-------------

Nothing of the release moved. In a build folder copied from the release build,
``make eco-spares`` reran its stage after every step of the change, and ``make
place`` after every step that touched the placement stage. Each run wrote the
same files by hash as the release build:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, release build and this change
   * - ``eco/13_spares.def``
     - ``f1344182...``
   * - ``eco/13_spares.v``
     - ``7f0d78fa...``
   * - ``eco/13_spares.gds``
     - ``7774bfac...``
   * - ``eco/reports/13_spares_clusters.txt``
     - ``38433f51...``
   * - ``potomac/6_place.def``
     - ``0f73d88b...``
   * - ``potomac/6_place.v``
     - ``c17caa08...``

The fill list, the timing reports and the parasitics (dates aside) of
``13_spares`` were also unchanged.

Run on release 1.2's placement
------------------------------

The release build's synthesis and stage files were copied into a scratch
folder, and ``make place``, ``make cts``, ``make route`` and ``make gds`` ran
there with ``BUILD_DIR`` set to that folder, ``VARIANT_SETTINGS`` naming a
scratch file outside the repository that sets ``spares_at_placement`` to 1,
and four router threads. The stage keys hash the paths of the build folder's
own files, so floorplan to stitching ran again as well. Their
``5_stitch.def`` has the release's hash. Placement took 28 s, the clock tree
41 s, routing 39 s and the final database 10 s.

::

    Spares: 63599 logic cells, 37 spare cells a cluster, 43 clusters for 2.5%
    Spares: 46 clusters in 29 tiles
    Spares: 1 inputs tied high by 1 and 100 tied low by 5 tie cells a cluster
    Spares: nearest cluster of a logic cell, Manhattan: median 9.9 um, 95% 18.1 um, largest 67.7 um
    Spares: no other cell moved
    Spares: 1978 spare cells, 3.11% of 63599 logic cells, 215.3 um^2
    Spares: utilization 52.60% before, 52.81% after
    Spares: placed setup 40.0 ps before and 40.0 ps after, hold 0.5 ps before and 0.5 ps after

The first tries stopped three times, and each stop led to a change:

* Packed in the kit's order, tie cells first, ``spare_c12`` found no room
  within 16 um. The legalized rows hold short gaps and few as long as the
  spare flop (26 sites). Around the aim of ``spare_c22`` the 16 um window held
  2 gaps of 26 sites or more at placement and 9 on the ECO's layout, where the
  fill counts as free. With a wider limit, the kit's order needed 20 um for
  ``spare_c12`` and 18 um for ``spare_c22``. Packed widest cell first, every
  cluster fits in the release's windows: 31 in 6 um, 8 in 8 um, 5 in 10 um, 1
  in 14 um and 1 in 16 um (on the ECO's layout, 17, 13, 8, 8, 1 and 1 from 6
  to 16 um). The placement stage now packs widest first, and the ECO keeps the
  kit's order.
* The endpoint check stopped on the 46 spare flops' clock pins, which it
  listed as unclocked (47 problems with the warning line). It now passes such
  a pin when a spare tie cell drives it.
* The supply check found the spare cells' supply pins on no net. The placement
  script now connects the supplies after the clusters.

Clock tree and routing
----------------------

The spares and their tie nets were read back from each stage's database. At
``7_cts``, ``9_route`` and ``10_final`` every spare had the master, location,
orientation, FIRM status, dont_touch flag and pin connections that it had at
``6_place``, every tie net drove spares alone, and ``check_placement`` passed
at all four stages. At ``9_route`` all 276 tie nets had wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build, no spares
     - Spares at placement
   * - Clusters, spares and tie cells
     -
     - 46, 1,702 and 276
   * - Logic cells at placement and after routing, spares aside
     - 63,599 and 66,672
     - 63,599 and 67,304
   * - Spares and tie cells in the logic cells after routing
     -
     - 2.53% and 2.94%
   * - Standard cell area at placement and after routing (um^2)
     - 9,558 and 9,852
     - 9,773 and 10,179
   * - Setup and hold at placement, ideal clocks (ps)
     - +40.0 and +0.5
     - +40.0 and +0.5
   * - Setup and hold after the clock tree (ps)
     - +31.0 and +10.0
     - +31.0 and +10.0
   * - Setup and hold on the global routes (ps)
     - +20.9 and +15.1
     - +43.4 and +15.0
   * - Setup and hold after routing, extracted (ps)
     - +20.3 and +11.8
     - +45.7 and +11.4
   * - Hold buffers inserted at the clock tree and at routing
     - 1,449 and 1,171
     - 2,001 and 1,233
   * - ``clk`` insertion and skew at SS, estimated at the clock tree (ps)
     - 332.1 and 36.9
     - 319.9 and 50.2
   * - ``clk`` insertion and skew after routing, SS, TT and FF (ps)
     - 284.0 and 33.6, 218.2 and 26.6, 184.8 and 26.1
     - 271.9 and 36.6, 210.8 and 29.6, 178.5 and 28.6
   * - Router violations after the last pass
     - 0
     - 0

The spares change the free sites that the clock buffers are legalized into,
and the tree and the repair took another course from there. The tree came out
with more skew, and hold repair added about 600 more buffers. After routing,
setup is 25 ps better than the release build's, by the stage's own extraction.
That gain was not traced to a path and is not a property of the spares. The
incremental global route after repair reported an overflow of 122 and rerouted
those nets, and the detailed router ended without violations. No overflow
figure after that reroute was read.

Own checks
----------

The own checks ran on the scratch layout with the Makefile's targets, the
netlist and DEF of ``6_place`` and ``10_final``, and the clock tree check on
``7_cts`` (estimated wires) and on ``9_route`` with its parasitics. None of
them needed a change, and every one passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``10_final`` (``6_place`` where it differs)
   * - SLVT share
     - 0.74% of 69,282 cells, 1,978 spare cells counted, all LVT (0.00% of
       65,577)
   * - Clock gate share
     - 97.2% of 10,891 flops, 46 spare flops with a tied clock left out
   * - Scan flush
     - 10,891 flops shifted through, 46 spare flops on no chain
   * - Reset from all X (netlist)
     - pass
   * - ``clk`` insertion and skew
     - pass, 46 spare flops outside the tree, SRAM clock pin slew 25.4 ps at TT
   * - Floorplan and scan (``6_place`` only)
     - all passed, 10,891 SDFH flops on the chains, 52.9% of the core

The scan chain list (``reports/scan_chains.txt``) is written by the stitching
stage before the spares exist, so it names none of them.

Bad inputs
----------

The endpoint check was run in a scratch session on a copy of the scratch
``6_place.odb``. It passed on the layout as placed and failed on two changes
of it:

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
   * - As placed
     - pass
   * - Spare flop ``spare_c00_42_dffasrhqn`` clocked from a spare buffer's
       output
     - "check_setup found 1 problems", its clock pin listed
   * - Functional flop ``ahb_port.ack_seen`` clocked from the tie net
       ``spare_c00_low0``
     - "check_setup found 5 problems", its clock, data, scan input and scan
       enable pins listed, and the scan input of the next flop on its chain

The database keeps the dont_touch flags, so the session cleared them on the
cells and nets that it rewired. Sourcing the placement script a second time on
``6_place`` stopped with "spares: the layout already holds spare cells, such
as spare_c00_00_tiehi".

What was not checked
--------------------

The scratch layout had no sign-off run, so its slack at every corner and mode,
the DRC deck, LVS, equivalence and the frozen checks were not run on it. The
derivative itself was not built, and its settings file was not written. The
setup figures above are the stages' own.
