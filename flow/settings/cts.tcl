# Clock tree settings

# Clock wires are estimated as M5, which is closer to the routed tree than the platform's
# average clock wire
set clock_wire_layer M5
set clock_tree_layers M5-M7

# Clock cells in the platform's clock flavour, SLVT for a short tree, or else in LVT
if {![info exists clock_flavour]} {
    set clock_flavour SL
}

# Trunk from the clk pin to a tap above each bay of SRAMs, by instance name. The taps stand
# just clear of the macros' 2 um halo, in the north strip beside the SRAM clock pins.
set trunk_buffer BUFx16f_ASAP7_75t_$clock_flavour
set trunk_layers M6-M7
set clock_bays {west capture.* centre fft.memory_* east tone_store.*}
set tap_clearance 2.5

# Leaf buffer in front of each SRAM clock pin (25 fF), and the layers of its wire, which
# starts on the pin's M4
set sram_master_pattern fakeram7_*
set sram_leaf_buffer BUFx16f_ASAP7_75t_$clock_flavour
set sram_leaf_layers M4-M7

# Farthest that legalization may move a leaf buffer from its pin, in um. The capture region's
# cells fill the rows over the capture SRAMs, where legalization has moved a leaf 21 um.
set sram_leaf_reach 30

# Tree cells and limits, in ps
set tree_buffers [lmap size {4 6f 8 12f 16f} {string cat BUFx $size _ASAP7_75t_ $clock_flavour}]
set tree_root_buffer BUFx16f_ASAP7_75t_$clock_flavour
set tree_max_skew 40
set tree_max_slew 50

# Repair margins after the tree, in ps
set cts_setup_margin 10
set cts_hold_margin 10

# Worst paths listed in the reports
set report_paths 10
