# Global placement settings

# Standard cells fill about a fifth of the free core. A dense target keeps each unit's logic
# together, where a spread of 0.4 left paths hundreds of picoseconds long in wire alone.
set place_density 0.80

# Routing layers for the estimate: signals up to M7, clock trees from M4
set signal_layers M2-M7
set clock_layers M4-M7

set port_buffer BUFx2_ASAP7_75t_L
