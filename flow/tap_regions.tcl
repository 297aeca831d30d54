# Regions of the tap tree and parts of each clock gate: the scan stitching
# makes them and the clock tree stage follows them. Lengths in um.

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

# The gaps between the macro columns, west to east.
proc macro_channels {} {
    set core [[block] getCoreArea]
    set columns {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
        }
    }
    set merged {}
    foreach column [lsort -real -index 0 $columns] {
        lassign $column left right
        if {[llength $merged] > 0 && $left <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
        } else {
            lappend merged [list $left $right]
        }
    }
    set channels {}
    set edge [microns [$core xMin]]
    foreach column $merged {
        lappend channels [list $edge [lindex $column 0]]
        set edge [lindex $column 1]
    }
    lappend channels [list $edge [microns [$core xMax]]]
    return $channels
}

# The widest channel is the main one. The tree starts in its middle.
proc main_channel {channels} {
    set main 0
    for {set i 1} {$i < [llength $channels]} {incr i} {
        lassign [lindex $channels $i] left right
        lassign [lindex $channels $main] main_left main_right
        if {$right - $left > $main_right - $main_left} {
            set main $i
        }
    }
    return $main
}

proc tree_root {channels} {
    set core [[block] getCoreArea]
    lassign [lindex $channels [main_channel $channels]] left right
    return [list [expr {($left + $right) / 2}] [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]]
}

# regions
# k-means over the clock pins, seeded from the register nearest the root
# outwards: each further seed is the pin farthest from the seeds so far.
# Gives the centres and the points of each region.
proc tap_regions {points root} {
    set seed [lindex $points 0]
    foreach point $points {
        if {[distance $point $root] < [distance $seed $root]} {
            set seed $point
        }
    }
    set centres [list $seed]
    set gaps [lmap point $points {distance $point $seed}]
    while {[llength $centres] < $::tap_count} {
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
        for {set k 0} {$k < $::tap_count} {incr k} {
            set group [expr {[info exists member($k)] ? $member($k) : {}}]
            lappend members $group
            lappend moved_centres [expr {[llength $group] > 0 ? [middle $group] : [lindex $centres $k]}]
        }
        if {$moved_centres eq $centres} {
            break
        }
        set centres $moved_centres
    }
    return [list $centres $members]
}

# gate parts
# A gate's registers are grouped by region, and a group wider than gate_span
# (dx + dy) or larger than gate_registers is halved across its longer side
# until each part fits, so that a gate can drive its part with one level or
# none below it.
proc span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_by_span {sinks limit most} {
    set points [lmap sink $sinks {location $sink}]
    if {[llength $sinks] < 2 || ([span $points] <= $limit && [llength $sinks] <= $most)} {
        return [list $sinks]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index 0 [lmap sink $sinks point $points {list [lindex $point $axis] $sink}]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    return [concat [split_by_span $low $limit $most] [split_by_span $high $limit $most]]
}

# The scan stitching stores the region and part of every core_clk register on
# its instance.
proc store_part {inst region part} {
    odb::dbIntProperty_create $inst tap_region $region
    odb::dbIntProperty_create $inst clock_part $part
}

proc register_part {term} {
    set inst [$term getInst]
    set region [odb::dbIntProperty_find $inst tap_region]
    set part [odb::dbIntProperty_find $inst clock_part]
    if {$region eq "NULL" || $part eq "NULL"} {
        stop_flow "[$inst getName] has no tap region from the scan stitching"
    }
    return [list [$region getValue] [$part getValue]]
}
