# Spare cluster picture

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Keep the macros and the spare cells alone, since the picture cannot mark a cell without the GUI
set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match ${prefix}* [$inst getName]]} {
        incr spares
        continue
    }
    odb::dbInst_destroy $inst
}
puts "spare_image: $spares spare cells"

# Show the cells without the wiring
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}] $::env(IMAGE)
