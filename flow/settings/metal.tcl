# Metal-only fix settings

# Layers of the changed nets. The spares' pins are on M1 and their clusters lie within a few
# microns of the logic, so M2 and M3 reach every pin that a patch connects.
set metal_route_layers M2-M3

# Layers whose every wire and via must stay as released, the power grid and the clock trunks
# included. The masks of these layers carry over from release 1.2 unchanged.
set metal_held_layers {M4 M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}

# Most router iterations, and its wall time in s, after which the stage stops with the
# violations left
set metal_route_iterations 64
set metal_route_time_limit 900

