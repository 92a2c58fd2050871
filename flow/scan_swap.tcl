# Scan flop swap

source flow/common.tcl
source flow/settings/scan.tcl
read_variant_settings

read_db $build/2_pdn.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Replace each plain flop by the scan flop of the same drive and flavour, under its own name,
# with SE on the scan enable and SI left open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# Stop on any flop left without a scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "Scan: $swapped flops swapped to SDFH"

connect_supplies
save_stage 3_scan
