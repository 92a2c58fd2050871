# Finishing settings

# Fillers for the gaps in the rows, largest first. Decaps are left out, because their M1
# shapes would meet wires that the router laid without them.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Layouts of the cells, and the macros that the kit ships without one
set cell_gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set klayout_tech $platform_dir/KLayout/asap7.lyt
set empty_cells {fakeram7_.*}
