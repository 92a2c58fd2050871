# Hand-off views

source flow/common.tcl

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    error "CORNER is $corner, not one of SS, TT and FF"
}
set views $build/views
file mkdir $views

# Stop unless the final layout and its sign-off parasitics are there
foreach file [list $build/11_eco.odb $build/11_eco.v $build/11_eco.gds] {
    if {![file exists $file]} {
        error "$file is missing, run the ECO stage first"
    }
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff/$design/parasitics"}]
set missing {}
set stale {}
foreach name {SS TT FF} {
    set spef $parasitics/$name.spef
    if {![file exists $spef]} {
        lappend missing $spef
    } elseif {[file mtime $spef] < [file mtime $build/11_eco.odb]} {
        lappend stale $spef
    }
}
if {[llength $missing]} {
    error "the sign-off parasitics are missing ([join $missing {, }]), make signoff writes them"
}
if {[llength $stale]} {
    error "the sign-off parasitics are older than the final layout ([join $stale {, }]), run make signoff again"
}

read_db $build/11_eco.odb

# Write the corner-free views once, in the SS session. The abstract blocks every layer in use
# over the whole die, because nothing of the top may be routed across the block.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $build/11_eco.v $views/$design.v
    file copy -force $build/11_eco.gds $views/$design.gds
    foreach mode {func shift} {
        file copy -force constraints/$mode.sdc $views/$mode.sdc
    }
    puts "Views: abstract, netlist, layout and constraints written"
}

# Load this corner alone. With several corners in one session, every model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
foreach file [concat [corner_libs $corner] $macro_libs] {
    read_liberty $file
}

# Drop the input driving cell from a copy of the functional constraints, because the model
# would count the clock port's driver into every arc
set channel [open constraints/func.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set undriven $build/views_func.sdc
set channel [open $undriven w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "Views: functional constraints without the driving cell in $undriven"

# Time the routed tree on the sign-off extraction of this corner
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]
read_spef $parasitics/$corner.spef
file copy -force $parasitics/$corner.spef $views/${design}_$corner.spef

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "Views: $corner timing model and parasitics written"
