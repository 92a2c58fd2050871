# Fill and GDS

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/finish.tcl
read_variant_settings

read_db $build/9_route.odb
read_views 0

# Fill what the rows still leave open and tie the new cells to the supply
filler_placement $gap_fill_cells
connect_supplies
check_placement -verbose
check_supplies

# Stop if the taps are gone, since the deck wants every n-well tied
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
if {$taps == 0} {
    error "the design has no tap cells"
}
puts "Finish: $taps taps"

# Write the final database and DEF, which sign-off extracts itself
save_stage 10_final
write_verilog $build/10_final.v

# Stream the DEF with the cells' layouts
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
exec klayout -zz -r flow/gds_merge.py -rd def_file=$build/10_final.def -rd tech=$klayout_tech \
    -rd lefs=$lefs -rd gds=$cell_gds_files -rd allow_empty=[join $empty_cells |] \
    -rd out=$build/10_final.gds >@ stdout 2>@ stderr
