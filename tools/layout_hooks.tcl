# Layout tool hooks

# Keep a net's wires on a range of layers
proc restrict_net_layers {net layers} {
    set_net_routing -layers $layers $net
}

# Bound the tree builder's skew and slew, and keep it from spending skew on data paths, which
# routing then widens (72 ps of skew at SS on the global routes, against 52 ps without it)
proc clock_tree_limits {skew slew} {
    list -max_skew $skew -max_slew $slew -no_timing
}

# Bound the detailed router's wall time, in s, after which it stops with the violations left
proc route_time_limit {seconds} {
    list -droute_time_limit $seconds
}
