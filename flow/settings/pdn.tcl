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
# strap of each net, and over the butterfly and store pin channels only one pair in
# channel_pitch_factor crosses.
set m7_strap {0.544 10.8}
set m6_strap {0.288 5.4}
set m5_strap {0.12 5.4}
set channel_pitch_factor 3

# Via arrays that keep the cut spacing of the deck
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
