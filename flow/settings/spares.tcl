# Spare cell settings

# Place the clusters after legalization, before the clock tree, rather than on the ECO's routed
# layout. A derivative that designs its spares in sets this to 1.
set spares_at_placement 0

# Name prefix of every spare cell, tie cells included, and of their nets
set spare_prefix spare_

# Spare cells a cluster holds, as master and count. A metal-only fix can use only what stands
# here, so add a row for every type that a planned fix needs. The kit has no MUX2, so a mux
# is an AO22 with one inverter for the select. Every spare is LVT, because a fix lands on a
# path that must still close at speed; the dead-neighbour patch came out of repair in LVT
# alone, and its types (AND4x1, AND4x2, AND3x2, AND2x2, NAND2x1, NAND3x1, AO22x1, AO22x2,
# OA21x2, BUFx2, BUFx3 and BUFx6f) are all here, AND4x1 four times over.
set spare_kit {
    INVx1_ASAP7_75t_L       2
    INVx2_ASAP7_75t_L       1
    BUFx2_ASAP7_75t_L       2
    BUFx3_ASAP7_75t_L       2
    BUFx6f_ASAP7_75t_L      1
    NAND2x1_ASAP7_75t_L     2
    NAND3x1_ASAP7_75t_L     1
    NAND4xp75_ASAP7_75t_L   1
    NOR2x1_ASAP7_75t_L      2
    NOR3x1_ASAP7_75t_L      1
    NOR4xp75_ASAP7_75t_L    1
    AND2x2_ASAP7_75t_L      1
    AND3x2_ASAP7_75t_L      1
    AND4x1_ASAP7_75t_L      4
    AND4x2_ASAP7_75t_L      1
    OR2x2_ASAP7_75t_L       1
    OR3x1_ASAP7_75t_L       1
    OR4x1_ASAP7_75t_L       2
    AOI21x1_ASAP7_75t_L     1
    AOI22x1_ASAP7_75t_L     1
    OAI21x1_ASAP7_75t_L     1
    OAI22x1_ASAP7_75t_L     1
    AO22x1_ASAP7_75t_L      1
    AO22x2_ASAP7_75t_L      1
    OA21x2_ASAP7_75t_L      1
    XOR2x1_ASAP7_75t_L      1
    XNOR2x1_ASAP7_75t_L     1
    DFFASRHQNx1_ASAP7_75t_L 1
}

# Inputs tied high, by master pattern; every other input is tied low. The spare flop is held
# in reset with its clock low, so that it has a known state in every simulation.
set spare_tied_high {
    DFFASRHQN* SETN
}

# Tie cells, and the most inputs that one of them drives
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_fanout 24

# Share of the logic cells (fill, taps, decaps and macros aside) that the spares make up
set spare_share 0.025

# Density grid, in um. Each tile gets clusters in proportion to its logic cells, and a tile
# with fewer than spare_tile_floor of them gets none.
set spare_tile 32.0
set spare_tile_floor 150

# Window around a cluster's aim that its cells may take, in um, and its growth while it is full
set spare_window 6.0
set spare_window_step 2.0
set spare_window_limit 16.0
