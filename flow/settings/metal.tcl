# Metal-only fix settings

# Layers of the changed nets. The spares' pins are on M1 and their clusters lie within a few
# microns of the logic, so M2 and M3 reach every pin that a patch connects.
set metal_route_layers M2-M3

# Layers whose every wire and via must stay as released, the power grid and the clock trunks
# included. The masks of these layers carry over from release 1.2 unchanged. The changed nets
# are routed below M4 as well, and M4 changes only where a rip-up pass below takes up a net.
set metal_held_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}

# Most router iterations, and its wall time in s, after which the stage stops with the
# violations left
set metal_route_iterations 64
set metal_route_time_limit 900


# Name suffix of a branch's net in the routing session
set metal_branch_suffix __branch

# Lowest layer of a rip-up pass, which may reach a pin whose neighbours leave no way in from M2
set metal_ripup_bottom_layer M1

# Layers whose wires a net that gains pins keeps, as a branch, rather than be routed again
# whole. M4 is among them, so that it changes only where a rip-up pass takes up a net.
set metal_branch_layers [concat M4 $metal_held_layers]

# Layers on which a net at fault must have no wire for a rip-up pass to route it again. A
# released net that the patch's wiring hems in is then routed again below M4.
set metal_ripup_kept_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
