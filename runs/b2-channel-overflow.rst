Derivative: global-route overflow in the butterfly channel
==========================================================

On the build of c7d73a2, both global routes of the routing stage (after the
clock tree, and again after repair on the global routes) ended with 7 gcell
edges over the adjusted capacity by 7 tracks, all in the butterfly channel
and the per-tone unit's logic beside it. The detailed router cleared them, but
detailed routing should start with none. ``make b2-route-overflow`` reads the
stage's congestion report and the guides kept in ``8_global_route.odb``
(``scripts/route_overflow.tcl``) and sorts the nets of each edge by unit, kind
and layer, with the supply straps that cross the edge
(``scripts/route_overflow.py``)::

    route_overflow: edge 0: Horizontal, usage 18 of 16, 18 nets
    route_overflow:   units {'tone': 10, 'fft': 8}
    route_overflow:   kinds {'logic': 12, 'hold buffer': 4, 'repair buffer': 2}
    route_overflow:   layers {'M2': 4, 'M4': 9, 'M6': 7}
    route_overflow:   straps M2 VDD 0.018 um, M2 VSS 0.018 um
    ...
    route_overflow: edge 4: Vertical, usage 28 of 27, 28 nets
    route_overflow:   units {'fft': 21, 'sequencer': 4, 'fft+tone': 1, 'other': 1, 'fft+sequencer': 1}
    route_overflow:   kinds {'logic': 20, 'repair buffer': 8}
    route_overflow:   layers {'M1': 3, 'M3': 13, 'M5': 10, 'M7': 6}
    route_overflow:   straps M1 VDD 0.018 um, M1 VSS 0.018 um
    route_overflow: all edges: kinds {'logic': 91, 'repair buffer': 19, 'hold buffer': 13, 'clock': 2}

The nets over the edges are the FFT's and the per-tone unit's datapath nets,
on every layer of the edge's direction, with the repair and hold buffers that
routing adds. No M5 to M7 strap of the channel crosses any of them, two of 125
nets are clock nets and none is a spare's, so neither the channel's straps,
the clock tree nor the spare clusters put the overflow there. The whole die
uses 11% of its tracks, and the tightest area, (228.0, 87.8) to
(230.3, 90.1) um, reaches 106% of what the router leaves.

Cause
-----

The placer is routability-driven and judges congestion from its own global
routes, but it ran with full track capacity, while the routing stage keeps a
quarter of every layer for the detailed router. It also aimed the swelling of
cells at full capacity, with nothing left for the clock tree and the repair
buffers that come after placement. Its own estimate showed the hot spots
(``Routing estimate: top 1% at 1.900 of the target``) and ended with them.
The dense target of 0.80 packed the channel's two butterflies and the
per-tone unit's logic beside them into a few gcells of 0.57 um above what the
router allows.

Attempts
--------

Each trial built the derivative from synthesis to the routing stage with one
change to its placement settings (the first row with c7d73a2's settings, which
gave that build's overflow again), and was judged on the routing stage's two
global routes. Setup is the worst slack at SS on the global routes after
repair.

.. list-table::
   :header-rows: 1

   * - Placement
     - After the tree
     - After repair
     - Setup
   * - Density 0.80, as c7d73a2
     - 7 edges, 7 tracks
     - 7 edges, 7 tracks
     - +33.7 ps
   * - Router's adjustment (0.25) for the placer
     - 1 edge, 1 track
     - 1 edge, 1 track
     - +24.5 ps
   * - Routability aim 0.9
     - 2 edges, 2 tracks
     - 1 edge, 1 track
     - +35.7 ps
   * - Router's adjustment and aim 0.9
     - 5 edges, 5 tracks
     - 4 edges, 4 tracks
     - +26.7 ps
   * - Router's adjustment, density 0.70
     - 1 edge, 1 track
     - 1 edge, 1 track
     - +23.1 ps
   * - Router's adjustment, density 0.60
     - 2 edges, 2 tracks
     - 1 edge, 1 track
     - +25.4 ps
   * - Router's adjustment, cells swell twice as steeply
     - 3 edges, 3 tracks
     - 2 edges, 2 tracks
     - +16.0 ps
   * - Router's adjustment, density 0.70, aim 0.9
     - none
     - none
     - +28.8 ps

The router's adjustment alone removed most of the overflow, and the last edge
moved between trials without leaving the FFT's logic. Only the three together
left none on both routes, so the derivative's settings take them
(``placement_layer_adjustment``, ``place_density`` and
``placement_routability_options`` in ``flow/settings/potomac_b2.tcl``,
read by ``flow/global_place.tcl``). The same placement with the port budget
fix of "Derivative: hold at the capture and result inputs" routed with no
overflow on either route, and is the final layout: ``10_final.def`` of that
trial and of the project's build have the same hash (e9b2463a...).

More rounds of the global router (``-congestion_iterations 50`` and 100, which
turn off its early end) left the 7 edges of c7d73a2 as they were, since the
router stops once every edge over the adjustment still has free tracks.

A build without spares (as the first whole run) had no overflow after the
tree and 1 edge of 1 track after repair, so the spares' cells, placed among
the channel's logic, tipped the same dense placement over. The trials ran in
folders outside the project's build, and release 1.2 sets none of the new
variables, so its placement is unchanged.
