# Routing settings

# Capacity of each signal layer that global routing leaves to the detailed router
set layer_adjustment 0.25

# Detailed routing stops short of this many violations only when it runs out of iterations
set route_iterations 64
set route_threads 8

# Detailed routing starts only when setup at SS misses by no more than this, in ps
set route_setup_limit -20

# Repair margins on the global routes, in ps
set setup_margin 5
set hold_margin 10

# Worst paths listed in the reports
set report_paths 10
