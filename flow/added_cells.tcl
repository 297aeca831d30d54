# Cells that each layout step added or took out, from the stage databases in order.
#
# A cell is known by its instance name from one stage to the next. The router
# names the cells of its repairs by a prefix and a counter that goes on from
# session to session (load_slew27659, hold27776), so the stage that first
# holds a cell and its prefix tell the command that made it. A name that
# leaves and comes back, a counter that runs backwards, or a cell that only a
# later step makes means that the databases are out of order.

source [file join [file dirname [info script]] common.tcl]

set stages {01_floorplan 02_tapcell 03_pdn 04_scan_swap 05_global_place 06_scan_stitch 07_repair 08_cts
    09_cts_repair 10_global_route 11_detailed_route 12_eco 13_finish}
set report [file join $flow_dir reports added_cells.txt]
file delete $report
foreach stage $stages {
    if {![file exists [file join $flow_dir $stage.odb]]} {
        stop_flow "no stage database $stage.odb in $flow_dir"
    }
}

set steps {
    02_tapcell        "tap cells"
    05_global_place   "global placement"
    07_repair         "placement repair"
    08_cts            "clock tree"
    09_cts_repair     "repair behind the tree"
    10_global_route   "global-route repair and fill"
    11_detailed_route "routed repair (routed_repair)"
    12_eco            "ECO repair (eco_repair)"
}
set kinds {
    taps       "tap and end cells"
    buffers    "buffers of timing-driven placement"
    spares     "spare cells"
    inputs     "port buffers, input ports"
    outputs    "port buffers, output ports"
    limits     "slew, capacitance and fanout repair"
    wire       "slew repair, buffers along long wires"
    ties       "tie cells split off shared ones"
    setup      "setup repair, buffers"
    logic      "setup repair, rebuilt gates"
    hold       "hold repair"
    trunk      "clock trunk"
    clock_taps "clock taps, their roots, repeaters and delays"
    sram       "SRAM clock feeds and delays"
    tree       "clock tree buffers"
    gates      "clock gate copies"
    decaps     "fill, decap cells"
    fillers    "fill, filler cells"
}

# Stage, kind and name pattern of every cell that a step makes. Counter
# names end in digits alone.
set rules {
    02_tapcell      taps       {^(TAP|PHY_EDGE)_}
    05_global_place buffers    {^rebuffer[0-9]+$}
    07_repair       spares     {^spare_}
    07_repair       inputs     {^input[0-9]+$}
    07_repair       outputs    {^output[0-9]+$}
    08_cts          trunk      {^clock_trunk_(feed_)?[0-9]+$}
    08_cts          clock_taps {^clock_tap_((root_|repeater_)?[0-9]+|[0-9]+_delay_[0-9]+)$}
    08_cts          sram       {^(sram_clock_root|sram_clock_feed_[0-9]+|sram_delay_[0-9]+)$}
    08_cts          tree       {^clkbuf_}
    08_cts          gates      {^clock_tap_gate_[0-9]+_}
}
foreach stage {07_repair 09_cts_repair 10_global_route 11_detailed_route 12_eco} {
    lappend rules $stage limits {^(load_slew|fanout|max_cap|max_length)[0-9]+$} $stage wire {^wire[0-9]+$} \
        $stage setup {^rebuffer[0-9]+$} $stage logic {^remap[0-9]+$}
    if {$stage ne "07_repair"} {
        lappend rules $stage hold {^hold[0-9]+$}
    }
}
foreach stage {10_global_route 11_detailed_route 12_eco} {
    lappend rules $stage fill {^FILLER_}
}
set counter_pattern {^(?:hold|rebuffer|load_slew|fanout|max_cap|max_length|remap|input|output|wire)([0-9]+)$}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The repair of shared ties names a copy after the load that it sits beside,
# with a counter number.
proc tie_number {inst} {
    if {![string match TIE* [[$inst getMaster] getName]] || ![regexp {^(.+)_([0-9]+)$} [$inst getName] -> load number]} {
        return ""
    }
    if {[[block] findInst $load] eq "NULL"} {
        return ""
    }
    return $number
}

# The kind of a new cell, or other. A name that only another step makes
# stops the count.
proc kind_of {stage inst} {
    set name [$inst getName]
    if {$stage in {07_repair 09_cts_repair 10_global_route 11_detailed_route 12_eco} && [tie_number $inst] ne ""} {
        return ties
    }
    set elsewhere ""
    foreach {rule_stage kind pattern} $::rules {
        if {![regexp $pattern $name]} {
            continue
        }
        if {$rule_stage ne $stage} {
            if {$elsewhere eq ""} {
                set elsewhere $rule_stage
            }
            continue
        }
        if {$kind eq "fill"} {
            return [expr {[string match DECAP* [[$inst getMaster] getName]] ? "decaps" : "fillers"}]
        }
        return $kind
    }
    if {$stage eq "02_tapcell" && [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
        return taps
    }
    if {$elsewhere ne ""} {
        stop_flow "$name is new in $stage but $elsewhere makes it: the stage databases are out of order"
    }
    return other
}

proc count {table key cells area} {
    upvar #0 $table counts
    lassign [expr {[dict exists $counts $key] ? [dict get $counts $key] : {0 0.0}}] had sum
    dict set counts $key [list [expr {$had + $cells}] [expr {$sum + $area}]]
}

proc counted {table key} {
    upvar #0 $table counts
    return [expr {[dict exists $counts $key] ? [dict get $counts $key] : {0 0.0}}]
}

# stages in order
# Fill is laid again wherever a repair moves cells, named by its row and
# site, so a fill name may come back.
set present {}
set taken_out {}
set counter 0
set added {}
set dropped {}
set resized {}
set others {}
foreach stage $stages {
    if {$stage ne [lindex $stages 0]} {
        ord::clear
    }
    if {[catch {read_db [file join $flow_dir $stage.odb]} message]} {
        stop_flow "$stage.odb could not be read: $message"
    }
    set now {}
    set highest $counter
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set area [area_of [$inst getMaster]]
        if {[dict exists $present $name]} {
            lassign [dict get $present $name] origin was
            if {$was ne $master} {
                count resized "$stage|[expr {$origin eq "netlist" ? "netlist" : "flow"}]" 1 0.0
                if {[string match HB* $master] && ![string match HB* $was]} {
                    count resized "$stage|to_hold" 1 0.0
                }
            }
            dict set now $name [list $origin $master $area]
            continue
        }
        if {$stage eq [lindex $stages 0]} {
            dict set now $name [list netlist $master $area]
            continue
        }
        if {[dict exists $taken_out $name] && ![string match FILLER_* $name]} {
            stop_flow "$name, taken out at [dict get $taken_out $name], is back in $stage: the stage databases are out of order"
        }
        set kind [kind_of $stage $inst]
        set number [tie_number $inst]
        if {$number eq ""} {
            regexp $counter_pattern $name -> number
        }
        if {$number ne ""} {
            if {$number <= $counter} {
                stop_flow "$name is new in $stage but numbered below cells of earlier stages (up to $counter): the stage databases are out of order"
            }
            set highest [expr {max($highest, $number)}]
        }
        if {$kind eq "other"} {
            lappend others $name
        }
        dict set now $name [list "$stage|$kind" $master $area]
    }
    dict for {name record} $present {
        if {![dict exists $now $name]} {
            lassign $record origin master area
            count dropped "$stage|$origin" 1 $area
            dict set taken_out $name $stage
            if {$origin ne "netlist"} {
                count added "$origin|removed" 1 $area
            }
        }
    }
    set counter $highest
    set present $now
    puts [format "%-18s %7d cells" $stage [dict size $now]]
}
dict for {name record} $present {
    lassign $record origin master area
    if {$origin ne "netlist"} {
        count added "$origin|final" 1 $area
    }
}

# The finished layout is open from here on.

# hold cells by the end that they guard
# Buffers, delay cells and inverters pass a signal on, since the setup repair
# also puts pairs of inverters on scan paths.
proc passes {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]
        || [string match CKINV* $master]}
}

proc register {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match SDF* $master] || [string match DFF* $master]}
}

proc signal_term {inst output} {
    foreach term [$inst getITerms] {
        if {($output && [$term isOutputSignal]) || (!$output && [$term isInputSignal])} {
            return $term
        }
    }
    return ""
}

# the first pins past buffers, delay cells and inverters
proc ends_of {inst} {
    set ends {}
    set queue [list $inst]
    set seen {}
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set current [lindex $queue $i]
        set output [signal_term $current 1]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0} {
            dict set ends output 1
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set next [$term getInst]
            if {[passes $next]} {
                if {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            } elseif {[[$next getMaster] isBlock]} {
                dict set ends macro 1
            } elseif {[register $next]} {
                dict set ends [expr {[[$term getMTerm] getName] eq "SI" ? "scan" : "register"}] 1
            } elseif {[string match ICG* [[$next getMaster] getName]]} {
                dict set ends gate 1
            } else {
                dict set ends logic 1
            }
        }
    }
    return [dict keys $ends]
}

# the driver behind buffers, delay cells and inverters, and the hold cells
# passed on the way
proc source_of {inst} {
    set current $inst
    set passed {}
    for {set depth 0} {$depth < 500} {incr depth} {
        set input [signal_term $current 0]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return [list none "" $passed]
        }
        set net [$input getNet]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName] $passed]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [list none "" $passed]
        }
        if {![passes $driver]} {
            return [list [expr {[register $driver] ? "register" : "logic"}] [$driver getName] $passed]
        }
        if {[string match hold* [$driver getName]]} {
            lappend passed $driver
        }
        set current $driver
    }
    stop_flow "no driver within 500 buffers of [$inst getName]"
}

# Cells on a path from an input port: the logic between the ports and the
# first registers, macros and clock pins.
set port_logic {}
set queue {}
foreach port [[block] getBTerms] {
    if {[$port getIoType] eq "INPUT" && [$port getNet] ne "NULL"} {
        lappend queue [$port getNet]
    }
}
for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK" || [dict exists $port_logic [$inst getName]]} {
            continue
        }
        if {[[$inst getMaster] isBlock] || [register $inst] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        dict set port_logic [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

set ends {
    input_port  "input port"
    port_logic  "port logic"
    output_port "output port"
    macro       "macro input"
    scan        "scan input"
    register    "register data"
    gate        "gate enable"
    logic       "other logic"
}
set guarded {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $present $name] || ![string match *|hold [lindex [dict get $present $name] 0]]} {
        continue
    }
    set stage [lindex [split [lindex [dict get $present $name] 0] |] 0]
    set found [ends_of $inst]
    set source [source_of $inst]
    if {"macro" in $found} {
        set end macro
    } elseif {[lindex $source 0] eq "port"} {
        set end input_port
    } elseif {[dict exists $port_logic $name]} {
        set end port_logic
    } elseif {"output" in $found} {
        set end output_port
    } elseif {[llength $found] > 0 && [lsort -unique $found] eq "scan"} {
        set end scan
    } elseif {"register" in $found} {
        set end register
    } elseif {"gate" in $found} {
        set end gate
    } else {
        set end logic
    }
    count guarded "$stage|$end" 1 [area_of [$inst getMaster]]
    count guarded "$stage|total" 1 [area_of [$inst getMaster]]
    if {[string match HB* [[$inst getMaster] getName]]} {
        count guarded "$stage|delay" 1 0.0
    }
}

# scan chains from scan_in[k] to scan_out[k], with the hold cells in front of
# each scan input
set previous {}
set next {}
foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
        continue
    }
    set driver ""
    foreach term [[$scan_input getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    set path {}
    if {$driver ne "" && [passes $driver]} {
        lassign [source_of $driver] kind from path
        if {[string match hold* [$driver getName]]} {
            lappend path $driver
        }
    } else {
        set kind none
        set from ""
        foreach port [[$scan_input getNet] getBTerms] {
            set kind port
            set from [$port getName]
        }
        if {$driver ne ""} {
            set kind [expr {[register $driver] ? "register" : "logic"}]
            set from [$driver getName]
        }
    }
    dict set previous [$inst getName] [list $kind $from $path]
    if {$kind ni {port register}} {
        continue
    }
    if {[dict exists $next $kind|$from]} {
        stop_flow "$from feeds the scan inputs of both [dict get $next $kind|$from] and [$inst getName]"
    }
    dict set next $kind|$from [$inst getName]
}
set chain_lines {}
set chained 0
for {set index 0} {[[block] findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set key "port|scan_in\[$index\]"
    if {![dict exists $next $key]} {
        stop_flow "scan_in\[$index\] reaches no scan input"
    }
    set flops 0
    set cells 0
    set area 0.0
    set at_port 0
    set flop ""
    while {[dict exists $next $key]} {
        set flop [dict get $next $key]
        set path [lindex [dict get $previous $flop] 2]
        incr cells [llength $path]
        foreach cell $path {
            set area [expr {$area + [area_of [$cell getMaster]]}]
        }
        if {$flops == 0} {
            set at_port [llength $path]
        }
        incr flops
        set key "register|$flop"
    }
    set last [[block] findInst $flop]
    set reached 0
    set output [signal_term $last 1]
    if {$output ne "" && [$output getNet] ne "NULL"} {
        set queue [list [$output getNet]]
        while {[llength $queue] > 0 && !$reached} {
            set queue [lassign $queue net]
            foreach port [$net getBTerms] {
                if {[$port getName] eq "scan_out\[$index\]"} {
                    set reached 1
                }
            }
            foreach term [$net getITerms] {
                if {[$term isInputSignal] && [passes [$term getInst]]} {
                    set out [signal_term [$term getInst] 1]
                    if {$out ne "" && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    if {!$reached} {
        stop_flow "scan chain $index ends on $flop, which does not reach scan_out\[$index\]"
    }
    incr chained $flops
    lappend chain_lines [format "%-8d %8d %12d %10.2f %14d" $index $flops $cells $area $at_port]
}

# tables
proc row {args} {
    lappend ::lines [format "%-18s %-32s %-45s %8s %10s %8s %10s" {*}$args]
}

set lines {}
lappend lines "Cells that the layout steps added, from the stage databases of $flow_dir"
lappend lines "generated by flow/added_cells.tcl"
lappend lines ""
lappend lines "A cell counts for the step of the stage database that first holds it. Final: cells still in"
lappend lines "13_finish, area by their last master. Removed: cells that a later stage no longer holds."
lappend lines ""
row stage step reason final "area um2" removed "area um2"
set totals {}
dict for {stage step} $steps {
    set label $step
    foreach {kind text} $kinds {
        set final [counted added "$stage|$kind|final"]
        set removed [counted added "$stage|$kind|removed"]
        if {[lindex $final 0] == 0 && [lindex $removed 0] == 0} {
            continue
        }
        row $stage $label $text [lindex $final 0] [format %.2f [lindex $final 1]] \
            [lindex $removed 0] [format %.2f [lindex $removed 1]]
        set group [expr {$kind in {taps decaps fillers} ? "physical" : "logic"}]
        count totals "$group|final" {*}$final
        count totals "$group|removed" {*}$removed
        set label ""
    }
}
set other_area 0.0
foreach name $others {
    set other_area [expr {$other_area + [lindex [dict get $present $name] 2]}]
}
row any "" "other" [llength $others] [format %.2f $other_area] - -
foreach {group text} {logic "all but tap and fill cells" physical "tap and fill cells"} {
    lassign [counted totals "$group|final"] final_cells final_area
    lassign [counted totals "$group|removed"] removed_cells removed_area
    row total "" $text $final_cells [format %.2f $final_area] $removed_cells [format %.2f $removed_area]
}

lappend lines ""
lappend lines [format "%-18s %-50s %8s %10s" "taken out at" "cells made by" cells "area um2"]
foreach stage $stages {
    foreach key [lsort [dict keys $dropped "$stage|*"]] {
        lassign [split $key |] - made kind
        set origin [expr {$made eq "netlist" ? "the netlist" : "$made, [dict get $kinds $kind]"}]
        lassign [dict get $dropped $key] cells area
        lappend lines [format "%-18s %-50s %8d %10.2f" $stage $origin $cells $area]
    }
}

lappend lines ""
lappend lines "Cells given another master (counted where it changed; scan swap included)"
lappend lines [format "%-18s %14s %14s %20s" "stage" "netlist cells" "flow cells" "to an HB master"]
foreach stage $stages {
    set numbers [lmap group {netlist flow to_hold} {lindex [counted resized "$stage|$group"] 0}]
    if {[tcl::mathop::+ {*}$numbers] > 0} {
        lappend lines [format "%-18s %14d %14d %20d" $stage {*}$numbers]
    }
}

lappend lines ""
lappend lines "Hold repair cells of 13_finish by the end that they guard: a macro input; a cell fed by an input"
lappend lines "port through buffers; in the logic between the input ports and the first registers; before an"
lappend lines "output port; before scan inputs alone; before other register pins, clock gate enables or logic."
set header [format "%-18s" stage]
foreach {end text} $ends {
    append header [format " %13s" $text]
}
lappend lines "$header [format %7s total] [format %10s {area um2}] [format %9s {HB cells}]"
foreach stage {09_cts_repair 10_global_route 11_detailed_route 12_eco total} {
    set line [format "%-18s" $stage]
    foreach {end text} $ends {
        if {$stage eq "total"} {
            set number 0
            foreach step {09_cts_repair 10_global_route 11_detailed_route 12_eco} {
                incr number [lindex [counted guarded "$step|$end"] 0]
            }
        } else {
            set number [lindex [counted guarded "$stage|$end"] 0]
        }
        append line [format " %13d" $number]
    }
    set sums {0 0.0 0}
    foreach step [expr {$stage eq "total" ? {09_cts_repair 10_global_route 11_detailed_route 12_eco} : [list $stage]}] {
        lassign [counted guarded "$step|total"] cells area
        set sums [list [expr {[lindex $sums 0] + $cells}] [expr {[lindex $sums 1] + $area}] \
            [expr {[lindex $sums 2] + [lindex [counted guarded "$step|delay"] 0]}]]
    }
    lappend lines "$line [format %7d [lindex $sums 0]] [format %10.2f [lindex $sums 1]] [format %9d [lindex $sums 2]]"
}

lappend lines ""
lappend lines "Hold repair cells on the scan path of each chain, in front of its scan inputs"
lappend lines [format "%-8s %8s %12s %10s %14s" chain flops "hold cells" "area um2" "at scan_in"]
lappend lines {*}$chain_lines
set scan_flops [llength [dict keys $previous]]
lappend lines "[llength $chain_lines] chains hold $chained of $scan_flops scan flops"

puts [join $lines "\n"]
if {[llength $others] > 0} {
    stop_flow "[llength $others] cells of no known step, such as [lindex $others 0]"
}
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
