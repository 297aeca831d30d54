# Scan flop swap: each DFFHQN becomes the SDFH of its size, with SE on scan_en.
# A spare flop stays plain, in no chain.

source [file join [file dirname [info script]] common.tcl]
open_stage 03_pdn

proc port_net {name} {
    set term [[block] findBTerm $name]
    if {$term eq "NULL"} {
        stop_flow "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $term connect $net
    }
    return $net
}

set enable [port_net scan_en]
set swapped 0
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $name] || [string match spare_* [$inst getName]]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_masters $name]]
    if {$scan_master eq "NULL"} {
        stop_flow "no master [dict get $scan_masters $name]"
    }

    # The scan flop has two more pins, so it takes the old one's name and nets
    # rather than a master swap.
    set instance_name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $scan_master $instance_name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
}
puts "scan swap: $swapped flops"

# Every flop must now be a scan flop.
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]
            && ![string match spare_* [$inst getName]]} {
        stop_flow "[$inst getName] is a [$master getName], which has no scan twin"
    }
}

check_supplies

save_stage 04_scan_swap
