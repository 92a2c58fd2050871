# Finishing settings

# Threshold flavours of the design, the clock cells' too
set design_flavours [lsort -unique [concat $flavours $clock_flavour]]

# Fillers for gaps that a change after routing leaves. Decaps are left out here, because their
# M1 shapes would meet wires that the router laid without them.
set gap_fill_cells {}
foreach flavour $design_flavours {
    lappend gap_fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Layouts of the cells, and the macros that the kit ships without one
set cell_gds_files {}
foreach flavour $design_flavours {
    lappend cell_gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set empty_cells {fakeram7_.*}

# Layer map and DEF reader settings of the GDS merge
set klayout_tech $platform_dir/KLayout/asap7.lyt
