# Release 1.4 settings

# Spare cells join the placement before the clock tree, since no later stage adds them
set spares_at_placement 1
