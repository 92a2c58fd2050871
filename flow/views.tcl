# Hand-off views

source flow/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
    error "CORNER $corner and MODE $mode must be one of SS, TT, FF and one of func, shift"
}
set run $::env(SIGNOFF_RUN)
set spef $run/parasitics/$corner.spef
set views $build/views
set work $build/views_work
file mkdir $views $work

# Check the final layout and the sign-off files
foreach file [list $build/11_eco.odb $build/11_eco.def $build/11_eco.v $build/11_eco.gds \
                  $build/reports/scan_chains.txt $run/report.json $spef] {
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
foreach file [list $build/11_eco.def $build/11_eco.gds] {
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
set layout "$build/11_eco.def (sha256 [string range [dict get $hashes .def] 0 15])"
puts "Views: $corner $mode from $layout and $spef"

read_db $build/11_eco.odb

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

# Write the timing model and parasitics
if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    file copy -force $spef $views/${design}_$corner.spef
    puts "Views: $corner timing model and parasitics written"
}

# Add the port drivers back for the clock arrival
set channel [open constraints/$mode.sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        eval $line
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
    lappend arrivals -arrival $clock=[format %.2f $mean]
    dict set figures $clock [format "%d\t%.2f\t%.2f\t%.2f" $count $early $late $mean]
    puts [format "Views: %s %s mean arrival of %s at %d flops %.1f ps (early %.1f, late %.1f)" \
              $corner $mode $clock $count $mean $early $late]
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
exec tclsh scripts/resolve_sdc.tcl constraints/$mode.sdc $views/${mode}_$corner.sdc {*}$arrivals \
    -note "Written by scripts/resolve_sdc.tcl for the $corner corner of $layout." \
    -note "Port budgets count from the mean clock arrival at the flops ([join [lmap {option value} $arrivals {string map {= { }} $value}] {, }] ps)," \
    -note "which is added to every input delay and taken off every output delay."
puts "Views: $views/${mode}_$corner.sdc written"

# Write the corner-free views once
if {$corner ne "SS" || $mode ne "func"} {
    exit
}

# Block every layer in use over the whole die, because nothing of the top may be routed
# across the block
write_abstract_lef -bloat_occupied_layers $views/$design.lef
file copy -force $build/11_eco.v $views/$design.v
file copy -force $build/11_eco.gds $views/$design.gds
puts "Views: abstract, netlist and layout written"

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
