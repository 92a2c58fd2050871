# Constraints with resolved clock arrival

set usage "usage: tclsh resolve_sdc.tcl SOURCE TARGET ?-arrival CLOCK=PS|CLOCK=EARLY:LATE ...? ?-no_driving_cell? ?-note TEXT ...?"
if {[llength $argv] < 2} {
    puts stderr $usage
    exit 2
}
lassign $argv source target
set arrivals [dict create]
set keep_driving_cell 1
set notes {}
for {set position 2} {$position < [llength $argv]} {incr position} {
    set option [lindex $argv $position]
    switch -- $option {
        -arrival {
            set value [lindex $argv [incr position]]
            if {[regexp {^(\w+)=(-?[0-9.]+)$} $value -> clock picoseconds]} {
                dict set arrivals $clock [list $picoseconds $picoseconds]
            } elseif {[regexp {^(\w+)=(-?[0-9.]+):(-?[0-9.]+)$} $value -> clock early late]} {
                dict set arrivals $clock [list $early $late]
            } else {
                puts stderr "resolve_sdc: cannot read the arrival '$value'"
                exit 2
            }
        }
        -no_driving_cell {
            set keep_driving_cell 0
        }
        -note {
            lappend notes [lindex $argv [incr position]]
        }
        default {
            puts stderr $usage
            exit 2
        }
    }
}
puts "resolve_sdc: $source to $target, arrivals $arrivals ps"

# Queries stay as text, and a token stands for each in the recorded arguments
set queries {}
proc query {args} {
    global queries
    set token "\x01[llength $queries]\x01"
    lappend queries "\[[join [lmap word $args {list $word}] { }]\]"
    return $token
}

proc arrival_words {clock} {
    return [list -clock $clock -mean_arrival_of $clock]
}

proc format_word {word} {
    global queries
    if {[regexp "^\x01(\\d+)\x01\$" $word -> index]} {
        return [lindex $queries $index]
    }
    return [list $word]
}

# Move an I/O delay that counts from the clock's arrival at the flops. An input launches that much
# later and an output is captured that much later, so the arrival adds to input delays and comes off
# output delays. Sign-off takes the arrival at a reference flop near the mean, the late one for -max
# delays and the early one for -min delays, so the two sides get their own figures.
proc shift_delay {command words} {
    global arrivals
    set index [lsearch -exact $words -mean_arrival_of]
    if {$index < 0} {
        return $words
    }
    set clock [lindex $words $index+1]
    set words [lreplace $words $index $index+1]
    if {![dict exists $arrivals $clock]} {
        error "no arrival is given for clock $clock"
    }
    lassign [dict get $arrivals $clock] early late
    if {"-max" in $words && "-min" ni $words} {
        set arrival $late
    } elseif {"-min" in $words && "-max" ni $words} {
        set arrival $early
    } elseif {$early == $late} {
        set arrival $late
    } else {
        error "give -max and -min delays apart where the early and late arrivals differ"
    }
    set takes_value {-clock -reference_pin}
    for {set position 0} {$position < [llength $words]} {incr position} {
        set word [lindex $words $position]
        if {$word in $takes_value} {
            incr position
            continue
        }
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} continue
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set delay [expr {$word + $sign * $arrival}]
        return [lreplace $words $position $position [format %.1f $delay]]
    }
    error "no delay found in '$words'"
}

set output {}
proc record {command args} {
    global output keep_driving_cell
    if {$command eq "set_driving_cell" && !$keep_driving_cell} {
        return
    }
    if {$command in {set_input_delay set_output_delay}} {
        set args [shift_delay $command $args]
    }
    lappend output [join [lmap word [concat [list $command] $args] {format_word $word}] { }]
    return
}

# Drop the sign-off helper, whose calls are resolved here
proc skip_source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
        error "cannot follow 'source $file'"
    }
    return
}

proc unknown_command {command args} {
    if {[regexp {^(get_|all_)} $command]} {
        return [query $command {*}$args]
    }
    if {$command eq "at_mean_arrival"} {
        if {[llength $args] != 1} {
            error "at_mean_arrival takes one clock"
        }
        return [arrival_words [lindex $args 0]]
    }
    if {$command eq "mean_clock_arrival"} {
        error "mean_clock_arrival is not resolved here"
    }
    record $command {*}$args
}

# Evaluate each command in an interpreter of its own and keep comments in place
set recorder [interp create]
$recorder alias source skip_source
$recorder eval {rename unknown {}}
$recorder alias unknown unknown_command

set channel [open $source]
set lines [split [read $channel] \n]
close $channel
set result {}
set first 1
set chunk ""
foreach line $lines {
    if {$chunk eq "" && ([string match "#*" [string trim $line]] || [string trim $line] eq "")} {
        lappend result $line
        if {$first && [string match "#*" $line]} {
            foreach note $notes {
                lappend result "# $note"
            }
            set first 0
        }
        continue
    }
    append chunk $line \n
    if {![info complete $chunk]} continue
    set output {}
    if {[catch {$recorder eval $chunk} message]} {
        puts stderr "resolve_sdc: $source: $message in: [string trim $chunk]"
        exit 1
    }
    lappend result {*}$output
    set chunk ""
}
if {$chunk ne ""} {
    puts stderr "resolve_sdc: $source ends inside a command"
    exit 1
}

# Drop blank lines left where a group had no constraint
set text [regsub -all {\n{3,}} [join $result \n] "\n\n"]
set channel [open $target w]
puts -nonewline $channel "[string trimright $text]\n"
close $channel
puts "resolve_sdc: wrote $target"
