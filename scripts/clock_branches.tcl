#!/bin/sh
# Run from the shell, the script starts itself in the layout tool that ROUTER names. \
exec env SIGNOFF_ARGS="$*" ${ROUTER:?ROUTER must name the layout tool} -threads "${THREADS:-2}" -exit "$0"

# Late clock sinks of a routed layout at one corner, grouped by the branch that they share

source [file join [file dirname [info script]] signoff common.tcl]

set check clock_branches
set allowed {design lef liberty sdc spef clock above}

proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        return ""
    }
    return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

proc wire_length {block pin} {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "[get_full_name $pin] has no routed net"
    }
    return [microns $block [[$net getWire] getLength]]
}

# The stages from the clock port to a sink: each driver's cell, the wire of
# the net that it drives and the slew at the pin that the net reaches.
proc clock_path {block sink} {
    set stages {}
    set pin $sink
    while {1} {
        set driver [clock_driver $pin]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -quiet -of_objects $driver]
        set name [expr {[llength $cell] ? [get_full_name $cell] : [get_full_name $driver]}]
        set master [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]"
        }
        set arrival [get_property $pin arrival_max_rise]
        set stages [linsert $stages 0 [list $name $master [wire_length $block $pin] $slew $arrival]]
        if {[llength $cell] == 0} {
            break
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
        set next ""
        foreach input $inputs {
            if {[regexp {/(A|CLK)$} [get_full_name $input]]} {
                set next $input
            }
        }
        if {$next eq ""} {
            error "no clock input on $name"
        }
        set pin $next
    }
    return $stages
}

guarded $check {
    set options [parse_arguments $allowed]
    set clock [required $options clock]
    set above [number $options above]
    read_liberty_files [required $options liberty]
    set block [load_design $options]
    foreach file [existing [required $options sdc]] {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
    read_spef [existing [required $options spef]]
    set to_ps [expr {[sta::unit_scale time] / 1e-12}]
    set port_arrival [expr {[get_property [get_ports $clock] arrival_max_rise] * $to_ps}]

    # sinks past the threshold, grouped by tap, clock gate and leaf buffer
    set groups {}
    set taps {}
    set sinks 0
    set late 0
    foreach sink [all_registers -clock $clock -clock_pins] {
        incr sinks
        set arrival [get_property $sink arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "[get_full_name $sink] has no arrival"
        }
        set latency [expr {$arrival * $to_ps - $port_arrival}]
        set stages [clock_path $block $sink]
        foreach stage $stages {
            if {[regexp {^clock_tap_[0-9]+$} [lindex $stage 0]]} {
                set tap_name [lindex $stage 0]
                set tap_arrival [expr {[get_property [get_pins $tap_name/A] arrival_max_rise] * $to_ps - $port_arrival}]
                if {![dict exists $taps $tap_name]} {
                    dict set taps $tap_name [list $tap_arrival 0 $latency $latency 0]
                }
                lassign [dict get $taps $tap_name] tap_arrival count earliest latest depth
                dict set taps $tap_name [list $tap_arrival [incr count] [expr {min($earliest, $latency)}] \
                    [expr {max($latest, $latency)}] [expr {max($depth, [llength $stages])}]]
            }
        }
        if {$latency <= $above} {
            continue
        }
        incr late
        set tap "-"
        set gate "-"
        foreach stage $stages {
            lassign $stage name master
            if {[regexp {^clock_tap_[0-9]+$} $name]} {
                set tap $name
            }
            if {[string match ICG* $master]} {
                set gate "$name ($master)"
            }
        }
        set leaf [lindex $stages end 0]
        set key [list $tap $gate $leaf]
        set wire [tcl::mathop::+ {*}[lmap stage $stages {lindex $stage 2}]]
        set slew [tcl::mathfunc::max {*}[lmap stage $stages {lindex $stage 3}]]
        set row [list $latency [llength $stages] $wire [expr {$slew * $to_ps}] [get_full_name $sink]]
        if {![dict exists $groups $key] || $latency > [lindex [dict get $groups $key] 1 0]} {
            set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 0] : 0}]
            dict set groups $key [list [incr count] $row $stages]
        } else {
            dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
        }
    }
    if {$sinks == 0} {
        error "$clock reaches no register"
    }

    # report, latest group first
    set rows {}
    dict for {key value} $groups {
        lappend rows [concat $key $value]
    }
    puts [format "%-14s %10s %7s %11s %10s %11s" tap "arrival ps" sinks "earliest ps" "latest ps" "most stages"]
    foreach tap [lsort -dictionary [dict keys $taps]] {
        puts [format "%-14s %10.1f %7d %11.1f %10.1f %11d" $tap {*}[dict get $taps $tap]]
    }
    puts ""
    puts [format "%d of %d %s sinks later than %.1f ps, in %d branches" $late $sinks $clock $above [dict size $groups]]
    puts ""
    puts [format "%8s %5s %6s %9s %8s  %-16s %s" "latest" sinks stages "wire um" "slew ps" tap "clock gate / leaf buffer"]
    foreach row [lsort -real -decreasing -index {4 0} $rows] {
        lassign $row tap gate leaf count latest stages
        lassign $latest latency depth wire slew
        puts [format "%8.1f %5d %6d %9.1f %8.1f  %-16s %s / %s" $latency $count $depth $wire $slew $tap $gate $leaf]
    }
    puts ""
    puts "latest path, stage by stage (driver, cell, wire um, slew and arrival ps at its load):"
    set latest [lindex [lsort -real -decreasing -index {4 0} $rows] 0]
    foreach stage [lindex $latest 5] {
        lassign $stage name master wire slew arrival
        puts [format "  %-70s %-26s %7.1f %7.1f %7.1f" $name $master $wire [expr {$slew * $to_ps}] \
            [expr {$arrival * $to_ps - $port_arrival}]]
    }
    verdict $check 1 [format "%d late sinks in %d branches" $late [dict size $groups]]
}
