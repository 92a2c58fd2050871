# Global-route overflow: the layers, nets and straps of each gcell edge in a congestion report
#
# Reads a stage's database, whose nets keep the guides of its last global route, and the
# congestion report of that route. Writes one line a net and edge, and one a strap and edge:
#   net  EDGE DIRECTION CAPACITY USAGE NET TYPE LAYERS DRIVER PINS
#   strap EDGE DIRECTION LAYER NET WIDTH
# scripts/route_overflow.py reads it with the units of the cells.

source flow/platform.tcl

foreach name {STAGE_ODB CONGESTION OUT} {
    if {![info exists ::env($name)]} {
        error "route_overflow: set $name"
    }
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parse the report: a type line, a sources line, a comment line and a box line each
set channel [open $::env(CONGESTION)]
set text [read $channel]
close $channel
set edges {}
set pattern {violation type: (Horizontal|Vertical) congestion\s+srcs: ([^\n]*)\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
foreach {all direction sources capacity usage over x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    lappend edges [list $direction $sources $capacity $usage $x0 $y0 $x1 $y1]
}
set listed [regexp -all {violation type:} $text]
if {$listed != [llength $edges]} {
    error "route_overflow: read [llength $edges] of the $listed entries of $::env(CONGESTION)"
}

# Routing layers by direction
set layers {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layers [$layer getName] [$layer getDirection]
    }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set output [open $::env(OUT) w]
puts $output "# edges [llength $edges] of $::env(CONGESTION), guides of $::env(STAGE_ODB)"
set index 0
foreach edge $edges {
    lassign $edge direction sources capacity usage x0 y0 x1 y1
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lassign $box bx0 by0 bx1 by1
    set want [expr {$direction eq "Horizontal" ? "HORIZONTAL" : "VERTICAL"}]
    foreach source $sources {
        if {![regexp {^net:(.*)$} $source -> name]} {
            error "route_overflow: cannot read the source '$source'"
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route_overflow: $name is no net of $::env(STAGE_ODB)"
        }
        set used {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {[dict exists $layers $layer] && [dict get $layers $layer] eq $want && [overlaps [$guide getBox] $bx0 $by0 $bx1 $by1]} {
                lappend used $layer
            }
        }
        set driver -
        set pins 0
        foreach iterm [$net getITerms] {
            incr pins
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            incr pins
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
            }
        }
        set used [lsort -unique $used]
        if {![llength $used]} {
            set used -
        }
        puts $output [join [list net $index $direction $capacity $usage $name [$net getSigType] [join $used ,] $driver $pins] \t]
    }
    # Supply straps that cross the gcell on layers of the edge's direction
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {![dict exists $layers $layer] || [dict get $layers $layer] ne $want} continue
                if {[overlaps $shape $bx0 $by0 $bx1 $by1]} {
                    set width [expr {min([$shape getDX], [$shape getDY]) / double($dbu)}]
                    puts $output [join [list strap $index $direction $layer [$net getName] $width] \t]
                }
            }
        }
    }
    incr index
}
close $output
puts "route_overflow: [llength $edges] edges written to $::env(OUT)"
