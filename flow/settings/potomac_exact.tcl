# Release 1.4 settings

# Spare cells join the placement before the clock tree, since no later stage adds them
set spares_at_placement 1

# Upsize the tree buffer ahead of an SRAM leaf while that SRAM clock pin ends the tree
set eco_sram_clock_balance 1
