# Hand-off views

source flow/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
    error "CORNER $corner and MODE $mode must be one of SS, TT, FF and one of func, shift"
}
set run $::env(SIGNOFF_RUN)
set stem 11_eco
if {[info exists ::env(LAYOUT_STEM)]} {
    set stem $::env(LAYOUT_STEM)
}
set spef $run/parasitics/$corner.spef
set effective $run/timing/$mode/$corner/effective.sdc
set views $build/views
set work $build/views_work
file mkdir $views $work

# Check the final layout and the sign-off files
foreach file [list $build/$stem.odb $build/$stem.def $build/$stem.v $build/$stem.gds \
                  $build/reports/scan_chains.txt $run/report.json $spef $effective] {
    if {![file exists $file] || [file size $file] == 0} {
        error "$file is missing or empty"
    }
}

# Refuse a sign-off run of another layout. Its report holds the hash of every file that it read,
# and the parasitics lie in the same folder, which each run empties first.
set channel [open $run/report.json]
set report [read $channel]
close $channel
if {![regexp {"inputs": \{([^\}]*)\}} $report -> inputs]} {
    error "$run/report.json lists no inputs"
}
set hashes {}
foreach file [list $build/$stem.def $build/$stem.gds] {
    if {![regexp "\"[string map {. \\.} $file]\": \"(\[0-9a-f\]{64})\"" $inputs -> recorded]} {
        error "the sign-off run in $run did not read $file"
    }
    set hash [lindex [exec sha256sum $file] 0]
    if {$hash ne $recorded} {
        error "$file is not the one that the sign-off run in $run read, so run make signoff again"
    }
    dict set hashes [file extension $file] $hash
}
set channel [open $spef]
set header [read $channel 4096]
close $channel
if {![regexp -line "^\\*DESIGN \"$design\"" $header]} {
    error "$spef is not an extraction of $design"
}
set layout "$build/$stem.def (sha256 [string range [dict get $hashes .def] 0 15])"
puts "Views: $corner $mode from $layout and $spef"

read_db $build/$stem.odb

# Load this corner alone. With several corners in one session, every model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
foreach file [concat [corner_libs $corner] $macro_libs] {
    read_liberty $file
}

# Read the mode without port drivers and with budgets from the ideal clock edge. The model
# would otherwise count the clock port's driver into every arc.
set ideal $work/${mode}_${corner}_ideal.sdc
exec tclsh scripts/resolve_sdc.tcl constraints/$mode.sdc $ideal -arrival clk=0 -arrival hclk=0 -no_driving_cell
read_sdc $ideal
set_propagated_clock [all_clocks]
read_spef $spef

# Write the timing model of the mode, and the parasitics once. The shift model is a library of
# its own with the same cell, so that a top links either one to the same abstract.
if {$mode eq "func"} {
    set model $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model

    # Copy the parasitics without the extraction's date, so that the same layout gives the same file
    set input [open $spef r]
    set output [open $views/${design}_$corner.spef w]
    while {[gets $input line] >= 0} {
        if {![string match {\*DATE *} $line]} {
            puts $output $line
        }
    }
    close $input
    close $output
    puts "Views: $corner timing model and parasitics written"
} else {
    set model $views/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model
    puts "Views: $corner $mode timing model written"
}

# Write the setup arcs of inputs that are bounded without clock latency as the delay from the
# pin to the capturing flop plus its setup time. A model's arc counts from the clock pin and so
# takes the block's insertion off, which such a bound at the top never adds back.
set bounds {}
set channel [open constraints/$mode.sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+(\w+)\](\s+-to\s+\[get_clocks\s+(\w+)\])?\s*$} \
             $line -> limit port -> only]} {
        lappend bounds $port $limit $only
    } elseif {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency.*get_ports} $line]} {
        error "cannot read the bound '$line'"
    }
}
close $channel
set arcs {}
foreach {port limit only} $bounds {
    foreach clock {clk hclk} {
        if {$only ne "" && $clock ne $only} continue
        set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} continue
        set start [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
        set value [expr {$limit - [get_property [lindex $paths 0] slack] - $start}]
        lappend arcs $port:$clock=[format %.2f $value]
        puts [format "Views: %s to %s is bounded by %s ps without clock latency, and takes %.1f ps" $port $clock $limit $value]
    }
}
if {[llength $arcs]} {
    exec python3 scripts/latency_free_arcs.py $model {*}$arcs >@ stdout
}

# Add the port drivers back for the clock arrival
set channel [open constraints/$mode.sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        eval $line
    }
}
close $channel

# Find the flop from whose clock pin the sign-off run counted each clock's port budgets
set channel [open $effective]
set references {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
             $line -> direction clock pin]} {
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            error "$effective counts the budgets of $clock from two pins"
        }
        dict set references $clock $pin
    }
}
close $channel

# Average the early and late arrival over the flops of each clock
set block [ord::get_db_block]
set arrivals {}
set figures {}
foreach clock {clk hclk} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr count
    }
    if {$count == 0} {
        error "no flop is clocked by $clock"
    }
    set late [expr {$late / $count}]
    set early [expr {$early / $count}]
    set mean [expr {($late + $early) / 2}]
    puts [format "Views: %s %s mean arrival of %s at %d flops %.1f ps (early %.1f, late %.1f)" \
              $corner $mode $clock $count $mean $early $late]

    # Take the reference flop's own early and late arrival for the budgets
    if {![dict exists $references $clock]} {
        error "$effective gives no reference pin for $clock"
    }
    set name [dict get $references $clock]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "the reference pin $name of $clock is not in the layout"
    }
    set reference_early [get_property $pin arrival_min_rise]
    set reference_late [get_property $pin arrival_max_rise]
    lappend arrivals -arrival $clock=[format %.2f:%.2f $reference_early $reference_late]
    dict set figures $clock [format "%d\t%.2f\t%.2f\t%.2f\t%s\t%.2f\t%.2f" $count $early $late $mean $name \
                                 $reference_early $reference_late]
    puts [format "Views: %s %s budgets of %s count from %s, early %.1f ps, late %.1f ps" \
              $corner $mode $clock $name $reference_early $reference_late]
}

# Find the earliest early and latest late arrival over flops and SRAM clock pins without the
# derate, as the insertion and skew limits are nominal
unset_timing_derate
set channel [open $work/arrival_${mode}_$corner.tsv w]
foreach clock {clk hclk} {
    set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
    set earliest [tcl::mathfunc::min {*}[lmap pin $sinks {get_property $pin arrival_min_rise}]]
    set latest [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
    puts $channel [format "%s\t%s\t%d\t%.2f\t%.2f" $clock [dict get $figures $clock] [llength $sinks] $earliest $latest]
    puts [format "Views: %s %s %s reaches %d sinks from %.1f to %.1f ps" $corner $mode $clock [llength $sinks] \
              $earliest $latest]
}
close $channel

# Write the mode's constraints with those numbers
set notes [list -note "Written by scripts/resolve_sdc.tcl for the $corner corner of $layout." \
               -note "Port budgets count from the clock arrival at the flop that the sign-off run took as reference:"]
foreach clock {clk hclk} {
    lassign [lrange [split [dict get $figures $clock] \t] 4 6] name early late
    lappend notes -note [format "  %s at %s, early %.1f ps and late %.1f ps." $clock $name $early $late]
}
lappend notes -note "The arrival is added to every input delay and taken off every output delay, the late one" \
    -note "on -max delays and the early one on -min delays."
exec tclsh scripts/resolve_sdc.tcl constraints/$mode.sdc $views/${mode}_$corner.sdc {*}$arrivals {*}$notes
puts "Views: $views/${mode}_$corner.sdc written"

# Write the corner-free views once
if {$corner ne "SS" || $mode ne "func"} {
    exit
}

# Block every layer in use over the whole die, because nothing of the top may be routed
# across the block
write_abstract_lef -bloat_occupied_layers $views/$design.lef
file copy -force $build/$stem.v $views/$design.v
file copy -force $build/$stem.gds $views/$design.gds
file copy -force $build/$stem.def $views/$design.def
puts "Views: abstract, netlist, DEF and layout written"

# Find the clock port behind each clock pin, through buffers and clock gates
proc clock_root {iterm} {
    global roots
    set net [$iterm getNet]
    set path {}
    while {![dict exists $roots [$net getName]]} {
        lappend path [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            dict set roots [$net getName] [lindex $ports 0]
            break
        }
        set inst [$driver getInst]
        set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    set root [dict get $roots [$net getName]]
    foreach name $path {
        dict set roots $name $root
    }
    return $root
}

# Trace each chain back from scan_out through SI pins and the buffers between flops
set roots {}
set stitched {}
set channel [open $build/reports/scan_chains.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)} $line -> chain length first last]} {
        dict set stitched $chain [list $length [string map {\\ {}} $first] [string map {\\ {}} $last]]
    }
}
close $channel
set list [open $views/${design}_scan_chains.txt w]
puts $list "# Scan chains of $layout, written by flow/views.tcl"
puts $list "# Each chain lists its flops from scan_in to scan_out. Inverted means that scan_out"
puts $list "# gives the complement of the bit that entered at scan_in."
foreach chain [lsort -integer [dict keys $stitched]] {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    set inversions 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            lappend flops [string map {\\ {}} [$inst getName]]
            lappend clocks [clock_root [$inst findITerm CLK]]
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $chain passes through [$inst getName] ($master)"
        }
    }
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_in\[$chain\]" ni $ports} {
        error "chain $chain starts at [join $ports {, }], not at scan_in\[$chain\]"
    }
    set flops [lreverse $flops]
    set chain_clocks [lsort -unique $clocks]
    if {[llength $chain_clocks] != 1} {
        error "chain $chain mixes the clocks [join $chain_clocks {, }]"
    }
    lassign [dict get $stitched $chain] length first last
    if {[llength $flops] != $length || [lindex $flops 0] ne $first || [lindex $flops end] ne $last} {
        error "chain $chain holds [llength $flops] flops from [lindex $flops 0] to [lindex $flops end]\
               in the netlist, but the stitching reported $length from $first to $last"
    }
    set inverted [expr {$inversions % 2 ? "yes" : "no"}]
    puts $list "chain $chain length [llength $flops] clock $chain_clocks inverted $inverted"
    foreach flop $flops {
        puts $list "  $flop"
    }
    puts "Views: chain $chain has [llength $flops] flops on $chain_clocks, inverted $inverted"
}
close $list
