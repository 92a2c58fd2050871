# Routing settings

# Capacity of each signal layer that global routing leaves to the detailed router
set layer_adjustment 0.25

# Detailed routing starts only when setup at SS misses by no more than this, in ps
set route_setup_limit -20

# Repair margins on the global routes, in ps
set route_setup_margin 5
set route_hold_margin 15

# Decaps and fillers in every threshold flavour of the design, the clock cells' too, so that
# each gap takes its neighbours' implant
set fill_cells {}
foreach flavour [lsort -unique [concat $flavours $clock_flavour]] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Detailed routing. ROUTE_THREADS lowers the router's thread count where a run shares the machine.
set route_iterations 64
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# Repair margins of the ECO on the sign-off parasitics, in ps. These parasitics are the final
# ones, so the ECO mends only what fails.
set eco_setup_margin 0
set eco_hold_margin 2

# Cut resistances in ohms for extraction, as the platform's wire estimate takes them, since the
# technology LEF gives none
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Worst paths listed in the reports
set report_paths 10
