# Scan stitching: 16 chains, each of one clock, that pass the registers of one
# clock gate copy after another.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tap_regions.tcl]
open_stage 05_global_place

# The clock gate behind a flop and its clock port, followed back through
# buffers and further gates. An ungated flop gives the port for both.
proc clock_source {term} {
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                if {$gate eq ""} {
                    set gate [$port getName]
                }
                return [list $gate [$port getName]]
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
        if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
        }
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

# scan flops by clock gate
set gated {}
set gate_clock {}
set flops {}
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set term [$inst findITerm CLK]
        lassign [clock_source $term] gate clock
        if {$clock eq ""} {
            stop_flow "no clock port behind [$inst getName]"
        }
        dict lappend gated $gate $term
        dict set gate_clock $gate $clock
        dict incr flops $clock
    }
}
dict for {clock count} $flops {
    if {![dict exists $scan_clock_chains $clock]} {
        stop_flow "$count scan flops on $clock, which has no chains"
    }
    puts "scan flops on $clock: $count, behind [llength [lsearch -all [dict values $gate_clock] $clock]] gates and the port"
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
                    if {[string match SDFH* [[$source getMaster] getName]] && [lindex [clock_source $clock_pin] 1] ne $clock} {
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

# parts
# The core_clk registers split into regions round the taps of the clock tree,
# and the registers of a gate (or of the port) within a region into parts
# (tap_regions.tcl). Each part is stored on its instances, and the tree stage
# puts a tap in each region and drives each gated part from a gate copy of its
# own, so a chain sees no skew inside a part. pclk has neither taps nor copies,
# and its parts only order its chain. A part is its region, its middle and its
# flops, each an instance with its place.
set points {}
dict for {gate terms} $gated {
    if {[dict get $gate_clock $gate] eq "core_clk"} {
        lappend points {*}[lmap term $terms { location $term }]
    }
}
lassign [tap_regions $points [tree_root [macro_channels]]] centres
set parts {}
set part_count 0
dict for {gate terms} $gated {
    set clock [dict get $gate_clock $gate]
    set groups {}
    foreach term $terms {
        dict lappend groups [expr {$clock eq "core_clk" ? [nearest [location $term] $centres] : 0}] $term
    }
    dict for {region members} $groups {
        foreach part [split_by_span $members $gate_span $gate_registers] {
            set part_flops {}
            foreach term $part {
                set inst [$term getInst]
                if {$clock eq "core_clk"} {
                    store_part $inst $region $part_count
                }
                lappend part_flops [list $inst {*}[location $term]]
            }
            dict lappend parts $clock [list $region {*}[middle [lmap flop $part_flops { lrange $flop 1 2 }]] $part_flops]
            incr part_count
        }
    }
}

# Order the parts of a chain into a U: up the west half, down the east half,
# so that a chain starts and ends near the south edge where its pins are. Each
# half passes its regions one after the other, lowest first on the way up, and
# the flops of a part follow each other.
proc u_order {parts} {
    set by_x [lsort -real -index 1 $parts]
    set half [expr {[tcl::mathop::+ {*}[lmap part $parts { llength [lindex $part 3] }]] / 2}]
    set west {}
    set east {}
    set count 0
    foreach part $by_x {
        if {$count < $half} {
            lappend west $part
        } else {
            lappend east $part
        }
        incr count [llength [lindex $part 3]]
    }
    set ordered {}
    foreach side [list $west $east] direction {-increasing -decreasing} {
        set heights {}
        foreach part $side {
            dict lappend heights [lindex $part 0] [lindex $part 2]
        }
        set keyed [lmap part $side {
            set ys [dict get $heights [lindex $part 0]]
            list [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] {*}$part
        }]
        foreach part [lsort -real -index 0 $direction [lsort -real -index 3 $direction $keyed]] {
            lappend ordered {*}[lmap flop [lsort -real -index 2 $direction [lindex $part 4]] { lindex $flop 0 }]
        }
    }
    return $ordered
}

# chains, west to east within each clock
# The parts are taken west to east by their middle and cut into chains of
# equal length, so that a part on a cut is shared by two chains.
set chains {}
dict for {clock count} $scan_clock_chains {
    if {![dict exists $flops $clock]} {
        stop_flow "no scan flops on $clock"
    }
    set members {}
    set index 0
    foreach part [lsort -real -index 1 [dict get $parts $clock]] {
        foreach flop [lindex $part 3] {
            lappend members [list $index [lindex $part 0] {*}$flop]
        }
        incr index
    }
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set regions {}
        set pieces {}
        foreach member [lrange $members $first $last] {
            lassign $member index region inst x y
            dict set regions $index $region
            dict lappend pieces $index [list $inst $x $y]
        }
        set chain_parts {}
        dict for {index piece} $pieces {
            lappend chain_parts [list [dict get $regions $index] {*}[middle [lmap flop $piece { lrange $flop 1 2 }]] $piece]
        }
        set ordered [u_order $chain_parts]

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
puts "parts: [join [lmap {clock list} $parts { format "%s %d" $clock [llength $list] }] {, }]"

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

proc port_location {name} {
    set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# wiring
# The length of a chain is the sum of the distances from pin to flop to flop
# to pin, a rough measure of its wire.
set index 0
set report {}
set total_length 0
foreach chain $chains {
    lassign $chain clock ordered
    set previous [port_net "scan_in\[$index\]"]
    set point [port_location "scan_in\[$index\]"]
    set length 0
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [output_net $inst]
        set place [location $scan_input]
        set length [expr {$length + [distance $point $place]}]
        set point $place
    }
    free_output "scan_out\[$index\]"
    [[block] findBTerm "scan_out\[$index\]"] connect $previous
    set length [expr {$length + [distance $point [port_location "scan_out\[$index\]"]]}]
    set total_length [expr {$total_length + $length}]
    lappend report [format "chain %2d  %-8s %5d flops, %6.0f um, ends on %s" $index $clock [llength $ordered] $length \
        [[lindex $ordered end] getName]]
    incr index
}
lappend report [format "total %d um" [expr {round($total_length)}]]
puts "removed [sweep_constants] tie cells and buffers"
puts [join $report "\n"]
file mkdir [file join $flow_dir reports]
set handle [open [file join $flow_dir reports scan_chains.txt] w]
puts $handle [join $report "\n"]
close $handle

save_stage 06_scan_stitch
