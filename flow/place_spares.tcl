# Spare cells at placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the placement without the spares
estimate_parasitics -placement
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Place and tie the clusters. A legalized placement holds no fill and few gaps as long as the
# spare flop, so each cluster is packed widest cell first.
set spare_stem 6_place_spares
set spare_widest_first 1
set spare_script [info script]
source flow/spare_cells.tcl
connect_supplies

# Keep repair off the spares and their tie nets. A metal-only fix needs the kit's own masters,
# and every spare flop's clock must stay on a tie cell, not behind a buffer.
set_dont_touch [get_cells ${spare_prefix}*]
set_dont_touch [get_nets ${spare_prefix}*]

estimate_parasitics -placement
puts [format "Spares: placed setup %.1f ps before and %.1f ps after, hold %.1f ps before and %.1f ps after" \
    $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
