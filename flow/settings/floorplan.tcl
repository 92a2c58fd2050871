# Floorplan settings

# Outline
set utilization 0.52
set aspect_ratio 1.5
set core_margin 2.16

# Core fixed at RTL freeze: 52% of the cells after scan and the macros, 1.5 times as wide as tall
set frozen_core_width 386.424
set frozen_core_height 257.85

# Spare cells that join the standard cells at placement, counted in the utilization
set spare_area 0.0

# Macro groups by master and instance name
set capture_master fakeram7_2048x39
set working_master fakeram7_256x256
set capture_pattern capture.*
set memory_a_pattern fft.memory_a*
set memory_b_pattern fft.memory_b*
set store_pattern tone_store.*

# Capture SRAMs stand with their pins at the bottom (0) or flipped to the top (1), where the
# capture logic above them reads their data
set capture_pins_north 0

# Height of the rows left under the capture SRAMs, in um. Flipped SRAMs have their clock pin at
# the bottom, and their leaf buffers need rows there.
set capture_lift 0.0

# Pin channels between facing macros, and the gap between stacked ones
set capture_channel 8.0
set butterfly_channel 60.0
set store_channel 12.0
set stack_gap 2.16

# Keep-out around every macro. Row pieces narrower than row_min_width are dropped, which
# leaves the capture channels and the gaps between macros that stand back to back to routing.
# The store channel keeps its rows (8 um between the halos, with a tap at each end) for the
# SRAMs' clock leaf buffers and hold buffers, under a soft blockage.
set macro_halo 2.0
set row_min_width 7.0

# Depth of the soft blockage along the pins in the butterfly channel
set pin_keepout 6.0

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pin layers
set horizontal_pin_layer M4
set vertical_pin_layer M5
