# The placed design with its own spares taken out and one cluster, c99, put
# in with a fault in most cells: a scan flop, a gate whose output drives
# another spare, a gate left movable, a buffer without dont_touch, a flop
# with dont_touch, a gate of the wrong function and a misnamed gate. The
# cluster also lacks most of the mix.

set block [ord::get_db_block]
set db [ord::get_db]

# ODB refuses to rewire or remove a dont_touch cell or net.
set old_spares [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
set old_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] spare_*]
foreach name $old_spares {
    [$block findInst $name] setDoNotTouch 0
}
foreach name $old_nets {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}
foreach name $old_spares {
    odb::dbInst_destroy [$block findInst $name]
}

# cells on the site of the first register, outside every keep-out
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set site [$inst getLocation]
        set orient [$inst getOrient]
        break
    }
}
proc spare {name master {status LOCKED}} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setOrient $::orient
    $inst setLocation {*}$::site
    $inst setPlacementStatus $status
    return $inst
}

set tie [odb::dbNet_create $block spare_c99_tie_1]
proc tied {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            $term connect $::tie
        }
    }
    return $inst
}
[[spare spare_c99_tielo_1 TIELOx1_ASAP7_75t_L] findITerm L] connect $tie
spare spare_c99_dff_1 SDFHx1_ASAP7_75t_L
tied [spare spare_c99_dff_2 DFFHQNx1_ASAP7_75t_L]
set loop [odb::dbNet_create $block spare_c99_loop]
[[tied [spare spare_c99_nand2_1 NAND2x1_ASAP7_75t_L]] findITerm Y] connect $loop
[[spare spare_c99_inv_1 INVx2_ASAP7_75t_L] findITerm A] connect $loop
tied [spare spare_c99_nor2_1 NOR2x1_ASAP7_75t_L PLACED]
tied [spare spare_c99_buf_1 BUFx4f_ASAP7_75t_L]
tied [spare spare_c99_xor2_1 NOR2x1_ASAP7_75t_L]
tied [spare spare_c99_nand2 NAND2x1_ASAP7_75t_L]

foreach name {tielo_1 dff_2 nand2_1 inv_1 nor2_1 xor2_1 nand2} {
    [$block findInst spare_c99_$name] setDoNotTouch 1
}
