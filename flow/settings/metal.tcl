# Metal-only fix settings

# Free spares of a patch cell's master, nearest to its pins first, among which the timing
# repair picks the one that gives the best setup slack through the patch
set metal_spare_candidates 4

# Groups of interchangeable inputs by master, which the timing repair may reorder
set metal_swap_groups {
    {^(AND|NAND|OR|NOR|XOR|XNOR)\d}  {{A B C D}}
    {^(AO|AOI|OA|OAI)22}              {{A1 A2} {B1 B2}}
    {^(AO|AOI|OA|OAI)21}              {{A1 A2}}
}

# A patch input farther than this from every pin of its released net, in um, is driven
# through a spare buffer near the net. The buffer is the first of these masters that the
# nearest cluster has free, where clusters lie within the given distance, in um.
set metal_buffer_distance 40.0
set metal_buffer_masters {BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set metal_buffer_cluster 5.0

# Layers whose every wire and via must stay as released, the power grid and the clock trunks
# included. The masks of these layers carry over from release 1.2 unchanged.
set metal_held_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}

# Layers of the changed nets. The spares' pins are on M1 and their clusters lie within a few
# microns of the logic, so M2 and M3 reach every pin. M4 is added for speed: on M2 and M3
# alone the routed patch lost another 8.5 ps at SS.
set metal_route_layers M2-M4

# A net that gains pins keeps its wires if they reach one of these layers, and its new pins
# are joined to them as a branch. Any other such net is routed again whole.
set metal_branch_layers [concat M4 $metal_held_layers]

# Name suffix of a branch's net in the routing session
set metal_branch_suffix __branch

# Lowest layer of a rip-up pass. A load whose neighbours' vias leave no way in from M2 can
# still be reached on M1.
set metal_ripup_bottom_layer M1

# Most router iterations, and its wall time in s, after which the stage stops with the
# violations left
set metal_route_iterations 64
set metal_route_time_limit 900
