# Trial timing of the metal patch

source flow/common.tcl

read_db $build/release/13_spares.odb
read_views 0
read_constraints
set_propagated_clock [all_clocks]
source $rc_file
set block [ord::get_db_block]
source $build/metal_patch.tcl

# Time both sides on placement estimates, because the patch's nets have no extracted wires
estimate_parasitics -placement

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc worst_through {pin delay corner} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return [list none {}]
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

proc driver_pin {net} {
    set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
    return [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

# Note the drivers of the patch's inputs and of the nets whose loads move, with their worst
# setup today
set sources {}
foreach entry $metal_cells {
    dict for {pin net} [lindex $entry 2] {
        if {$pin ne "Y" && ![string match metal_* $net]} {
            dict set sources [driver_pin $net] 1
        }
    }
}
foreach move $metal_moves {
    dict set sources [driver_pin [lindex $move 0]] 1
}
set before {}
foreach source [dict keys $sources] {
    dict set before $source [worst_through $source max SS]
}

# Aim each cell at the mean of the pins that it connects, once with its inputs alone and once
# with its loads placed as well, and take the nearest free spare of its master
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
set load_points {}
foreach move $metal_moves {
    foreach pair [lrange $move 2 end] {
        dict lappend load_points [lindex $move 1] [center [$block findInst [lindex $pair 0]]]
    }
}
set placed {}
foreach pass {1 2} {
    set taken {}
    dict for {name spare} $placed {
        dict set taken [$spare getName] 1
    }
    foreach entry $metal_cells {
        lassign $entry name master pins
        set points {}
        dict for {pin net} $pins {
            if {$pin eq "Y"} {
                if {[dict exists $load_points $net]} {
                    lappend points {*}[dict get $load_points $net]
                }
                foreach other $metal_cells {
                    if {[dict exists $placed [lindex $other 0]] && [lsearch -exact [dict values [lindex $other 2]] $net] >= 0 && [lindex $other 0] ne $name} {
                        lappend points [center [dict get $placed [lindex $other 0]]]
                    }
                }
            } elseif {[string match metal_* $net]} {
                foreach other $metal_cells {
                    if {[dict get [lindex $other 2] Y] eq $net && [dict exists $placed [lindex $other 0]]} {
                        lappend points [center [dict get $placed [lindex $other 0]]]
                    }
                }
            } else {
                lappend points [center [[[$block findNet $net] getFirstOutput] getInst]]
            }
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set aim [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        if {[dict exists $placed $name]} {
            dict unset taken [[dict get $placed $name] getName]
        }
        set best NULL
        set best_distance 1e30
        foreach spare [dict get $spares $master] {
            if {[dict exists $taken [$spare getName]]} continue
            set point [center $spare]
            set distance [expr {abs([lindex $point 0] - [lindex $aim 0]) + abs([lindex $point 1] - [lindex $aim 1])}]
            if {$distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        dict set taken [$best getName] 1
        dict set placed $name $best
    }
}

# Rewire the spares and move the loads, in memory only
dict for {name spare} $placed {
    set pins [lindex [lsearch -index 0 -inline $metal_cells $name] 2]
    dict for {pin net} $pins {
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        set target [$block findNet $net]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block $net]
        }
        $iterm connect $target
    }
}
foreach move $metal_moves {
    set target [$block findNet [lindex $move 1]]
    foreach pair [lrange $move 2 end] {
        set iterm [[$block findInst [lindex $pair 0]] findITerm [lindex $pair 1]]
        $iterm disconnect
        $iterm connect $target
    }
}
estimate_parasitics -placement

# Report each cell's spare and the worst slack through it, then each source before and after
set worst 1e9
dict for {name spare} $placed {
    lassign [worst_through [$spare getName]/Y max SS] setup endpoint
    lassign [worst_through [$spare getName]/Y min FF] hold
    lassign [center $spare] x y
    puts [format "metal_patch_timing: %-16s %-24s %-22s (%6.1f, %6.1f) setup %7s hold %6s  %s" $name \
        [[$spare getMaster] getName] [$spare getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $setup $hold $endpoint]
    if {$setup ne "none" && $setup < $worst} {
        set worst $setup
        set worst_cell $name
    }
}
dict for {source figures} $before {
    lassign $figures setup_before endpoint_before
    lassign [worst_through $source max SS] setup_after endpoint_after
    if {$setup_after eq "none"} {
        puts "metal_patch_timing: $source setup $setup_before ps before, no path after"
    } else {
        puts "metal_patch_timing: $source setup $setup_before ps before, $setup_after ps after, to $endpoint_after"
    }
}
puts "metal_patch_timing: worst setup through the patch $worst ps, through $worst_cell (placement estimates, SS)"
