# Clock tree settings

# Clock wires are estimated as M5, which is closer to the routed tree than the platform's
# average clock wire
set clock_wire_layer M5
set clock_tree_layers M5-M7

# Wide wires of the trunk and the SRAM leaves
set wide_clock_width {M5:M7 *2}
set wide_clock_spacing {M5:M7 *2}

# Trunk from the clk pin to the die centre
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_layers M6-M7

# Leaf buffer in front of each SRAM clock pin
set sram_master_pattern fakeram7_*
set sram_leaf_buffer BUFx6f_ASAP7_75t_L
set sram_leaf_layers M5-M7

# Tree cells and limits, in ps
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_max_skew 40
set tree_max_slew 50

# Repair margins after the tree, in ps
set setup_margin 10
set hold_margin 10

# Worst paths listed in the reports
set report_paths 10
