# Two-butterfly derivative settings

# Spare cells placed with the standard cells: about 52 clusters of 4.68 um2
set spare_area 245.0

# Outline fixed from the first synthesis: 52% of macros, cells after scan and spares, 1.5:1
set frozen_core_width 390.258
set frozen_core_height 260.28

# The extra width goes to the butterfly channel, which holds both butterflies, their twiddle
# tables and their word registers, so that the gaps between macros stay as released
set butterfly_channel 63.834

# Capture SRAMs flipped, with their data pins at the top toward the capture logic, and lifted
# by 16 rows, which leaves rows under them for the leaf buffers of their clock pins
set capture_pins_north 1
set capture_lift 4.32

# Spare cells join the placement before the clock tree
set spares_at_placement 1

# Placement for routes. The placer judges congestion against full tracks, where global routing
# keeps a quarter of each layer for the detailed router, so it gets the router's adjustment. The
# channel's datapath is then spread a little more and aimed at 90% of that capacity, which leaves
# room for the clock tree and the repair buffers that come after placement.
set placement_layer_adjustment 0.25
set place_density 0.70
set placement_routability_options {-routability_target_rc_metric 0.9}

# Port budgets also count from the register that sign-off takes at the corner that binds them
set port_reference_corners {min FF max SS}

# Upsize the tree buffer ahead of an SRAM leaf while that SRAM clock pin ends the tree
set eco_sram_clock_balance 1

# The capture SRAMs' clock pins face the bottom of their bay, so they take a tap of their own
# under the macros, beside their leaf buffers
set sram_pin_taps 1

# The ECO stage resizes tree buffers on the clock paths of the latest sinks while the midpoint
# of the earliest and latest clk sink lies more than this many ps after their mean arrival, in
# the late arrivals at SS or the early ones at FF
set eco_clock_centre_margin 2.0
set eco_clock_centre_rounds 20
set eco_clock_centre_paths 100
