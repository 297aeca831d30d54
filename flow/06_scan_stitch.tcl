# Scan stitching by location: 16 chains, each of one clock.

source [file join [file dirname [info script]] common.tcl]
open_stage 05_global_place

# The clock port behind a flop, followed back through clock gates and buffers.
proc clock_port {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set term [$inst findITerm CLK]
        if {$term eq "NULL"} {
            set term [$inst findITerm A]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set flops {}
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock eq ""} {
            stop_flow "no clock port behind [$inst getName]"
        }
        dict lappend flops $clock $inst
    }
}
dict for {clock members} $flops {
    if {![dict exists $scan_clock_chains $clock]} {
        stop_flow "[llength $members] scan flops on $clock, which has no chains"
    }
    puts "scan flops on $clock: [llength $members]"
}

# A first synchronizer stage samples, through buffers and a gate or two, a flop
# of another clock or an asynchronous input. Buffers and inverters that
# placement put in do not count as gates.
proc first_stage {inst clock} {
    set pins [list [list [$inst findITerm D] 0]]
    for {set step 0} {$step < 64 && [llength $pins] > 0} {incr step} {
        set next {}
        foreach entry $pins {
            lassign $entry pin gates
            set net [$pin getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach port [$net getBTerms] {
                if {[$port getName] in $::asynchronous_inputs} {
                    return 1
                }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set clock_pin [$source findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    if {[string match SDFH* [[$source getMaster] getName]] && [clock_port $clock_pin] ne $clock} {
                        return 1
                    }
                    continue
                }
                set inputs [lmap input [$source getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
                set cost [expr {$gates + ([llength $inputs] > 1)}]
                if {$cost <= 2} {
                    foreach input $inputs {
                        lappend next [list $input $cost]
                    }
                }
            }
        }
        set pins $next
    }
    return 0
}

# Order a set of flops into a U: up the west half, down the east half, so that
# a chain starts and ends near the south edge where its pins are.
proc u_order {members} {
    set by_x [lsort -integer -index 1 [lmap inst $members { list $inst {*}[center $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 -increasing [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 -decreasing [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# chains, west to east within each clock
set chains {}
dict for {clock count} $scan_clock_chains {
    if {![dict exists $flops $clock]} {
        stop_flow "no scan flops on $clock"
    }
    set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] { list $inst {*}[center $inst] }]]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set ordered [u_order [lmap entry [lrange $members $first $last] { lindex $entry 0 }]]

        # never end on a first stage
        set end [expr {[llength $ordered] - 1}]
        while {$end > 0 && [first_stage [lindex $ordered $end] $clock]} {
            incr end -1
        }
        if {$end < 0 || [first_stage [lindex $ordered $end] $clock]} {
            stop_flow "a $clock chain holds only synchronizer stages"
        }
        set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
        lappend chains [list $clock $ordered]
    }
}
if {[llength $chains] != $scan_chains} {
    stop_flow "[llength $chains] chains, not $scan_chains"
}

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

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}

# The RTL ties scan_out low. Its port leaves the tie net, and the buffers and
# tie cells that then drive nothing go. Spare cells, whose outputs are open by
# design, are never swept.
proc free_output {name} {
    set term [[block] findBTerm $name]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
}

proc drives_nothing {inst} {
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

proc sweep_constants {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[block] getInsts] {
            set master [[$inst getMaster] getName]
            if {[string match spare_* [$inst getName]]} {
                continue
            }
            if {([string match TIE* $master] || [string match BUF* $master]) && [drives_nothing $inst]} {
                foreach pin [$inst getITerms] {
                    set net [$pin getNet]
                    if {[$pin isOutputSignal] && $net ne "NULL"} {
                        odb::dbNet_destroy $net
                    }
                }
                odb::dbInst_destroy $inst
                incr removed
                set found 1
            }
        }
    }
    return $removed
}

# wiring
set index 0
set report {}
foreach chain $chains {
    lassign $chain clock ordered
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [output_net $inst]
    }
    free_output "scan_out\[$index\]"
    [[block] findBTerm "scan_out\[$index\]"] connect $previous
    lappend report [format "chain %2d  %-8s %5d flops, ends on %s" $index $clock [llength $ordered] [[lindex $ordered end] getName]]
    incr index
}
puts "removed [sweep_constants] tie cells and buffers"
puts [join $report "\n"]
file mkdir [file join $flow_dir reports]
set handle [open [file join $flow_dir reports scan_chains.txt] w]
puts $handle [join $report "\n"]
close $handle

save_stage 06_scan_stitch
