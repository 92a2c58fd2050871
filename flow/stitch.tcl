# Scan stitching by location

source flow/common.tcl
source flow/settings/scan.tcl
source flow/settings/global_place.tcl
read_variant_settings

read_db $build/4_global_place.odb
read_views 0

set block [ord::get_db_block]

# Return the port that clocks a pin, through clock gates and buffers, remembering each net
proc clock_port {iterm} {
    global clock_ports
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "no clock port found for [[$iterm getInst] getName]"
    }
    set name [$net getName]
    if {[info exists clock_ports($name)]} {
        return $clock_ports($name)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "no clock port found for [[$iterm getInst] getName]"
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            error "no clock port found for [[$iterm getInst] getName]"
        }
        set port [clock_port $input]
    }
    set clock_ports($name) $port
    return $port
}

# Sort the flops of each domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list [$inst getName] $x $y]
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq $core_clock_port} {
        lappend core_flops $entry
    } elseif {$port eq $fabric_clock_port} {
        lappend fabric_flops $entry
    } else {
        error "[$inst getName] is clocked from $port"
    }
}
puts "Scan: [llength $core_flops] flops on $core_clock_port, [llength $fabric_flops] on $fabric_clock_port"

# Order the flops of one strip up its western half and down its eastern half, so that both
# ends of the chain lie near the scan pins on the south edge
proc serpentine {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set up [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    concat $up $down
}

# Cut the core flops into strips from west to east, balanced within one flop
set chains [dict create]
set sorted [lsort -integer -index 1 $core_flops]
set count [llength $sorted]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $core_chains}]
    dict set chains $chain [serpentine [lrange $sorted $start [expr {$end - 1}]]]
    set start $end
}
dict set chains $fabric_chain [serpentine $fabric_flops]

# Find the output of the port buffer on an input, adding one where there is none
proc scan_input_net {port} {
    global block port_buffer
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        return [[[$iterm getInst] findITerm Y] getNet]
    }
    # Name the buffer without brackets, which the extracted parasitics cannot match
    set stem [string map {[ _ ] ""} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${stem}_buffer]
    set buffered [odb::dbNet_create $block ${stem}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    place_near $buffer $bterm
    return $buffered
}

# Drive an output port from a net, through its port buffer
proc drive_output {port net} {
    global block port_buffer
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $net
            remove_if_idle $old
            return
        }
        $iterm disconnect
    }
    set stem [string map {[ _ ] ""} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${stem}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    place_near $buffer $bterm
}

# Remove a net, and the tie cell that drove it, once nothing reads it
proc remove_if_idle {net} {
    if {$net eq "NULL"} return
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers || [llength [$net getBTerms]]} return
    foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    odb::dbNet_destroy $net
}

# Put a new cell beside a port
proc place_near {inst bterm} {
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Keep the first stage of a synchronizer off the end of a chain
set report [open $reports/scan_chains.txt w]
dict for {chain flops} $chains {
    if {[string match $first_stage_pattern [lindex $flops end 0]]} {
        set index [llength $flops]
        while {[incr index -1] >= 0 && [string match $first_stage_pattern [lindex $flops $index 0]]} {}
        if {$index < 0} {
            error "chain $chain holds only first stages of synchronizers"
        }
        lappend flops [lindex $flops $index]
        set flops [lreplace $flops $index $index]
    }
    dict set chains $chain $flops
    puts $report "chain $chain [llength $flops] [lindex $flops 0 0] [lindex $flops end 0]"
}
close $report

# Stitch each chain through SI and QN, which inverts at every flop
dict for {chain flops} $chains {
    set net [scan_input_net "${scan_in_port}\[$chain\]"]
    foreach entry $flops {
        set inst [$block findInst [lindex $entry 0]]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $entry 0]_scan]
            [$inst findITerm QN] connect $net
        }
    }
    drive_output "${scan_out_port}\[$chain\]" $net
}
foreach chain [lsort -integer [dict keys $chains]] {
    puts "Scan: chain $chain has [llength [dict get $chains $chain]] flops"
}

connect_supplies
read_constraints
check_constraints
check_endpoints
save_stage 5_stitch
write_verilog $build/5_stitch.v
