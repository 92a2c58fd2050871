# Global placement settings

# Standard cells fill about a fifth of the free core. A dense target keeps each unit's logic
# together, where a spread of 0.4 left paths hundreds of picoseconds long in wire alone.
set place_density 0.80

# Routing layers for the estimate: signals up to M7, clock trees from M4
set signal_layers M2-M7
set clock_layers M4-M7

set port_buffer BUFx2_ASAP7_75t_L

# Capture and the derotator stand over the capture SRAMs by the capture pins, in a region that
# their own cells and the logic feeding only them must keep to
set capture_region_units {capture.* derotator.*}
set capture_macro_pattern capture.*
set capture_port_pattern cap_*

# Share of the region that its cells may fill at most. The region reaches from the SRAMs' halo
# to the highest capture pin, and further north where the cells need more room.
set capture_region_fill 0.5
set capture_region_halo 2.0
