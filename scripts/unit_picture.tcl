# Layout picture by unit

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Read the unit of each cell
set units {}
set listed {}
set channel [open $::env(UNITS) r]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] unit name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the DEF has no instance $name"
    }
    dict lappend units $unit $inst
    dict set listed $name 1
}
close $channel

# Report the die and the macros
puts [format "unit_picture: die %.3f %.3f" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        puts [format "unit_picture: macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
                  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}

# Remove the fill, and move every other cell and the macros off the die. A cell is placed
# again only for its own unit's picture. Taps and macros are fixed, so they are unfixed first.
set away [expr {2 * [$die dx]}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $listed [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
proc shift {insts offset} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $offset}] $y
    }
}
shift $macros $away
dict for {unit insts} $units {
    shift $insts $away
}

# Draw the die alone, then each unit's cells alone, without wiring and regions
set options [list -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width $::env(WIDTH)]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list Misc/Regions false]
save_image {*}$options $::env(WORK)/empty.png
dict for {unit insts} $units {
    shift $insts [expr {-$away}]
    save_image {*}$options $::env(WORK)/$unit.png
    shift $insts $away
    puts "unit_picture: drew [llength $insts] cells of $unit"
}
puts "unit_picture: done"
