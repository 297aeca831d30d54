# Taps at the register clusters, sourced by the clock tree stage behind the
# last trunk buffer. The registers split into tap_count regions; each region
# gets a tap buffer at its centre, fed from a driver at the root and a
# repeater halfway on the trunk's rule and layers, and each clock gate gets a
# copy in every region that holds its registers. The drivers hang on the last
# trunk buffer rather than in its place: eleven BUFx16f inputs on the 158 um
# net from the halfway buffer gave a routed slew of 188 ps.

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point centres} {
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
        set d [distance $point $centre]
        if {$d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    return $best
}

proc location {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

proc middle {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

# registers and gates on the root net
# A gated register counts at its own place.
set gates {}
set plain_sinks {}
set points {}
foreach term [$root_net getITerms] {
    if {[$term isOutputSignal]} {
        continue
    }
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$sink getInst] ne $inst} {
                lappend points [location $sink]
            }
        }
    } else {
        lappend plain_sinks $term
        lappend points [location $term]
    }
}

# regions
# k-means over the clock pins, seeded from the register nearest the root
# outwards: each further seed is the pin farthest from the seeds so far.
set root [list $root_x $root_y]
set seed [lindex $points 0]
foreach point $points {
    if {[distance $point $root] < [distance $seed $root]} {
        set seed $point
    }
}
set centres [list $seed]
set gaps [lmap point $points {distance $point $seed}]
while {[llength $centres] < $tap_count} {
    set far 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        if {[lindex $gaps $i] > [lindex $gaps $far]} {
            set far $i
        }
    }
    set seed [lindex $points $far]
    lappend centres $seed
    set gaps [lmap point $points gap $gaps {expr {min($gap, [distance $point $seed])}}]
}
for {set round 0} {$round < 30} {incr round} {
    array unset member
    foreach point $points {
        lappend member([nearest $point $centres]) $point
    }
    set members {}
    set moved_centres {}
    for {set k 0} {$k < $tap_count} {incr k} {
        set group [expr {[info exists member($k)] ? $member($k) : {}}]
        lappend members $group
        lappend moved_centres [expr {[llength $group] > 0 ? [middle $group] : [lindex $centres $k]}]
    }
    if {$moved_centres eq $centres} {
        break
    }
    set centres $moved_centres
}

# taps
set tap_nets {}
set index 0
foreach centre $centres group $members {
    lassign $centre x y
    set driver [new_buffer $trunk_buffer clock_tap_driver_$index $root_x $root_y $root_net]
    set repeater [new_buffer $trunk_buffer clock_tap_repeater_$index \
        [expr {($root_x + $x) / 2}] [expr {($root_y + $y) / 2}] $driver]
    set tap [new_buffer $trunk_buffer clock_tap_$index $x $y $repeater]
    lappend trunk_nets [$driver getName] [$repeater getName]
    lappend tap_nets [$tap getName]
    puts [format "tap %d at %.1f %.1f um: %d clock pins, %.1f um from the root" \
        $index $x $y [llength $group] [distance $centre $root]]
    incr index
}

foreach term $plain_sinks {
    set k [nearest [location $term] $centres]
    $term disconnect
    $term connect [[block] findNet [lindex $tap_nets $k]]
}

# gate copies
# Each gate keeps its largest group of registers and is copied for the rest,
# with the copy's enables on the gate's own nets.
set gated_nets {}
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach sink [$output getITerms] {
        if {[$sink getInst] ne $gate} {
            dict lappend groups [nearest [location $sink] $centres] $sink
        }
    }
    set keep [lindex [lsort -integer -decreasing -stride 2 -index 0 \
        [concat {*}[lmap k [dict keys $groups] {list [llength [dict get $groups $k]] $k}]]] 1]
    dict for {k sinks} $groups {
        lassign [middle [lmap sink $sinks {location $sink}]] x y
        if {$k == $keep} {
            set inst $gate
            set net $output
        } else {
            set name clock_tap_gate_${copies}_[regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]
            set inst [odb::dbInst_create [block] [$gate getMaster] $name]
            foreach term [$gate getITerms] {
                set pin [[$term getMTerm] getName]
                if {[$term isInputSignal] && $pin ne "CLK" && [$term getNet] ne "NULL"} {
                    [$inst findITerm $pin] connect [$term getNet]
                }
            }
            set net [odb::dbNet_create [block] ${name}_gclk]
            [$inst findITerm GCLK] connect $net
            foreach sink $sinks {
                $sink disconnect
                $sink connect $net
            }
            incr copies
        }
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect [[block] findNet [lindex $tap_nets $k]]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        lappend gated_nets [$net getName]
    }
}
puts "clock gates: [llength $gates], copies at the taps: $copies"
