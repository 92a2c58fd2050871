# Power grid settings

# Package bumps: a checkerboard on a fixed grid from the die's lower-left corner, VDD where
# the column and row numbers add up to an even number
set bump_pitch 50.0
set bump_offset 25.0
set bump_footprint 16.0

# M9 under each bump: straps across the footprint, reaching halfway to the next bump
set m9_width 1.6
set m9_pitch 4.0
set m9_count 4
set m9_gap 4.0

# Straps reach this far past the core, short of the pins at the die edge
set strap_overhang 0.5

# M8 east to west, VDD and VSS alternating
set m8_width 1.6
set m8_pitch 8.0

# M5 to M7 straps down to the rails and the SRAM pins, as {width pitch}. Each pitch holds one
# strap of each net.
set m7_strap {0.544 10.8}
set m6_strap {0.288 5.4}
set m5_strap {0.12 5.4}

# Over a pin channel only one strap pair in this many crosses, for each layer. The butterfly
# channel holds the FFT datapath, whose rails need the core's M5 and M6 pitch: with one pair
# in three on every layer, VDD dropped 2.42% there against 2.4%, and with one in two 2.44%;
# with every M5 and M6 pair and one M7 pair in three, 1.59%. The store channel's rows need
# every M5 pair to reach a strap.
set butterfly_channel_factors {M5 1 M6 1 M7 3}
set store_channel_factors {M5 1 M6 3 M7 3}

# Via arrays that keep the cut spacing of the deck
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
