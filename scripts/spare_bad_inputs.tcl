# Bad spare layouts for the own checks

source flow/common.tcl
source flow/settings/spares.tcl

read_db $build/13_spares.odb
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# Find the first flop of chain 0, behind any buffers on scan_in[0]
set net [[$block findBTerm {scan_in[0]}] getNet]
set first ""
while {$first eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set first $inst
        } elseif {[[$inst getMaster] getName] ne "" && [$inst findITerm Y] ne "NULL"} {
            set next [[$inst findITerm Y] getNet]
        }
    }
    if {$first eq ""} {
        if {$next eq ""} {
            error "no scan flop found behind scan_in\[0\]"
        }
        set net $next
    }
}
puts "bad inputs: chain 0 starts at [$first getName]"

# Put one spare flop ahead of it on chain 0, clocked with it
set spare ""
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set spare $inst
        break
    }
}
foreach pin {CLK D} {
    [$spare findITerm $pin] disconnect
}
[$spare findITerm CLK] connect [[$first findITerm CLK] getNet]
[$spare findITerm D] connect [[$first findITerm SI] getNet]
set link [odb::dbNet_create $block bad_chain_link]
[$first findITerm SI] disconnect
[$first findITerm SI] connect $link
[$spare findITerm QN] connect $link
puts "bad inputs: [$spare getName] clocked by [[[$first findITerm CLK] getNet] getName] and on chain 0"
write_def $out/bad_chain.def
write_verilog $out/bad_chain.v

# Add a spare with a fill master, which a count of the cells leaves out
set decap [odb::dbInst_create $block [[ord::get_db] findMaster DECAPx1_ASAP7_75t_R] ${spare_prefix}bad_decap]
puts "bad inputs: [$decap getName] is a [[$decap getMaster] getName]"
write_def $out/bad_fill.def
