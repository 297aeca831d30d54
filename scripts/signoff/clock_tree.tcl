#!/bin/sh
# Run from the shell, the script starts itself in the layout tool that ROUTER names. \
exec env SIGNOFF_ARGS="$*" ${ROUTER:?ROUTER must name the layout tool} -threads "${THREADS:-2}" -exit "$0"

# Insertion delay, skew and clock-path slew of the clock tree at each corner and mode

source [file join [file dirname [info script]] common.tcl]

set check clock_tree
set allowed {design lef top liberty-* sdc-* spef-* rc estimate clock max-latency max-skew}

# set_max_transition with -clock_path in a mode's constraints, as clock name
# and limit in the constraints' time unit. A line that names the command in
# another form than the plain one fails rather than being skipped.
proc clock_slew_limits {files} {
    set limits {}
    foreach file $files {
        set handle [open $file]
        set text [string map [list "\\\n" " "] [read $handle]]
        close $handle
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {![regexp {^set_max_transition\M} $line] || ![regexp -- {-clock_path\M} $line]} {
                continue
            }
            set pattern {^set_max_transition((?:\s+-(?:clock_path|data_path|rise|fall))*)\s+([0-9.eE+-]+)((?:\s+-(?:clock_path|data_path|rise|fall))*)\s+\[(all_clocks|get_clocks\s+\{?([A-Za-z0-9_ *]+)\}?)\]\s*(;.*|#.*)?$}
            if {![regexp $pattern $line -> before value after objects names] || ![string is double -strict $value]} {
                error "[file tail $file]: unparsed clock-path slew limit: $line"
            }
            if {$objects eq "all_clocks"} {
                set clocks [lmap clock [all_clocks] {get_full_name $clock}]
            } else {
                set clocks [lmap clock [get_clocks $names] {get_full_name $clock}]
            }
            foreach clock $clocks {
                if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
                    dict set limits $clock $value
                }
            }
        }
    }
    return $limits
}

# Every pin of a clock's network from its source to the register and macro
# clock pins: buffers, inverters, gates and muxes are passed, and a register
# that takes the clock as data ends the walk there.
proc clock_network {clock} {
    set pins {}
    set sinks {}
    set todo [get_property [get_clocks $clock] sources]
    set seen {}
    while {[llength $todo] > 0} {
        set driver [lindex $todo 0]
        set todo [lrange $todo 1 end]
        lappend pins $driver
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] == 0 || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        foreach load $loads {
            lappend pins $load
            if {[get_property $load is_register_clock]} {
                lappend sinks $load
                continue
            }
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                lappend todo $output
            }
        }
    }
    return [list $pins $sinks]
}

proc statistics {values} {
    if {[llength $values] == 0} {
        return {0 0 0 0}
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $mean]
}

# One corner and mode in this session: the figures go out on one SCENE line.
proc measure_scene {options corner mode} {
    set clock [required $options clock]
    read_liberty_files [required $options liberty-$corner]
    set block [load_design $options]
    set sdc_files [existing [required $options sdc-$mode]]
    foreach file $sdc_files {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
    if {[dict exists $options spef-$corner]} {
        read_spef [existing [required $options spef-$corner]]
    } elseif {[dict exists $options rc]} {
        source [existing [required $options rc]]
        estimate_parasitics -[option $options estimate placement]
    } else {
        error "no parasitics: give --spef-$corner or --rc"
    }
    set to_ps [expr {[sta::unit_scale time] / 1e-12}]
    if {[llength [get_clocks -quiet $clock]] != 1} {
        error "mode $mode has no clock $clock"
    }

    # Insertion delay counts from the block's clock pin. The mode's driving cell
    # on the clock port puts a delay ahead of that pin, which is taken off.
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1 || [llength [get_ports -quiet [get_full_name [lindex $sources 0]]]] != 1} {
        error "$clock must have one port as its source"
    }
    set port_arrival [get_property [lindex $sources 0] arrival_max_rise]
    if {![string is double -strict $port_arrival]} {
        error "the port of $clock has no arrival"
    }
    set port_arrival [expr {$port_arrival * $to_ps}]

    lassign [clock_network $clock] pins sinks
    set registers {}
    set macros {}
    set highest {}
    set lowest {}
    foreach sink $sinks {
        set arrival [get_property $sink arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "[get_full_name $sink] has no arrival of $clock"
        }
        set latency [expr {$arrival * $to_ps - $port_arrival}]
        set inst [$block findInst [get_full_name [get_cells -of_objects $sink]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend macros $latency
        } else {
            lappend registers $latency
        }
        if {$highest eq "" || $latency > [lindex $highest 0]} {
            set highest [list $latency [get_full_name $sink]]
        }
        if {$lowest eq "" || $latency < [lindex $lowest 0]} {
            set lowest [list $latency [get_full_name $sink]]
        }
    }
    if {[llength $registers] == 0} {
        error "$clock reaches no register"
    }
    set block_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr block_count
        }
    }
    if {[llength $macros] != $block_count} {
        error "$clock reaches [llength $macros] of $block_count macro clock pins"
    }
    if {[llength [all_registers -clock $clock -clock_pins]] != [llength $sinks]} {
        error "[llength [all_registers -clock $clock -clock_pins]] clock pins of $clock, [llength $sinks] found on its tree"
    }

    lassign [statistics [concat $registers $macros]] low high skew
    lassign [statistics $registers] register_low register_high register_skew register_mean
    lassign [statistics $macros] macro_low macro_high macro_spread macro_mean
    set offset [expr {[llength $macros] ? $register_mean - $macro_mean : 0}]
    puts [format "latest sink   %7.1f ps  %s" {*}$highest]
    puts [format "earliest sink %7.1f ps  %s" {*}$lowest]

    # clock-path slew on the trees of the clocks that have a limit, and on this one
    set limits [clock_slew_limits $sdc_files]
    set slew_clocks [lsort -unique [concat $clock [dict keys $limits]]]
    set worst {0 ""}
    set over 0
    set slew_pins 0
    foreach slew_clock $slew_clocks {
        if {$slew_clock eq $clock} {
            set tree $pins
        } else {
            set tree [lindex [clock_network $slew_clock] 0]
        }
        set limit [expr {[dict exists $limits $slew_clock] ? [dict get $limits $slew_clock] * $to_ps : ""}]
        foreach pin $tree {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                error "no slew at [get_full_name $pin]"
            }
            set slew [expr {$slew * $to_ps}]
            incr slew_pins
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
            if {$limit ne "" && $slew > $limit} {
                incr over
                if {$over <= 20} {
                    puts [format "SLEW_OVER %s %.1f %.1f" [get_full_name $pin] $slew $limit]
                }
            }
        }
    }
    set limit_text [expr {[dict size $limits] ? [join [lmap {name value} $limits {format %s=%.1f $name [expr {$value * $to_ps}]}] ,] : "none"}]
    puts [format "SCENE corner=%s mode=%s port_arrival=%.2f sinks=%d macros=%d latency_max=%.2f latency_min=%.2f skew=%.2f register_skew=%.2f register_mean=%.2f macro_min=%.2f macro_max=%.2f macro_mean=%.2f sram_offset=%.2f slew_pins=%d slew_max=%.2f slew_pin=%s slew_limits=%s slew_over=%d" \
        $corner $mode $port_arrival [llength $sinks] [llength $macros] $high $low $skew $register_skew $register_mean \
        $macro_low $macro_high $macro_mean $offset $slew_pins {*}$worst $limit_text $over]
}

guarded $check {
    set options [parse_arguments $allowed]
    if {[info exists ::env(CLOCK_TREE_SCENE)]} {
        measure_scene $options {*}$::env(CLOCK_TREE_SCENE)
        exit 0
    }

    set clock [required $options clock]
    set max_latency [number $options max-latency]
    set max_skew [number $options max-skew]
    set corners [lmap key [dict keys $options liberty-*] {string range $key 8 end}]
    set modes [lmap key [dict keys $options sdc-*] {string range $key 4 end}]
    if {[llength $corners] < 2 || [llength $modes] < 1} {
        error "give --liberty-CORNER for a slow and a fast corner and --sdc-MODE for each mode"
    }
    required $options design

    # Each corner and mode is timed in a fresh session of the same tool, so
    # that no figure is the worst over several of them.
    set tool [expr {[info exists ::env(ROUTER)] ? $::env(ROUTER) : [info nameofexecutable]}]
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
    set results {}
    set failures {}
    foreach corner $corners {
        foreach mode $modes {
            set ::env(CLOCK_TREE_SCENE) [list $corner $mode]
            set status [catch {exec {*}$tool -threads $threads -exit [info script] 2>@1} output]
            unset ::env(CLOCK_TREE_SCENE)
            set lines [split $output "\n"]
            set scene [lsearch -all -inline -regexp $lines {^SCENE }]
            if {$status != 0 || [llength $scene] != 1} {
                set reason [lindex [lsearch -all -inline -regexp $lines {^FAIL |ERROR|Error}] end]
                verdict $check 0 "could not time $corner $mode: [expr {$reason ne "" ? $reason : [lindex $lines end]}]"
            }
            foreach line [lsearch -all -inline -regexp $lines {^(latest|earliest) sink|^SLEW_OVER }] {
                puts "$corner $mode: $line"
            }
            set figures {}
            foreach pair [lrange [lindex $scene 0] 1 end] {
                if {![regexp {^([a-z_]+)=(.*)$} $pair -> key value]} {
                    verdict $check 0 "unparsed figure '$pair' of $corner $mode"
                }
                dict set figures $key $value
            }
            foreach key {port_arrival sinks macros latency_max latency_min skew register_skew sram_offset macro_min macro_max slew_max slew_over} {
                if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
                    verdict $check 0 "no figure $key for $corner $mode"
                }
            }
            dict set results "$corner $mode" $figures
            if {[dict get $figures latency_max] > $max_latency} {
                lappend failures [format "%s %s insertion %.1f ps past %.1f ps at the port" $corner $mode \
                    [dict get $figures latency_max] [dict get $figures port_arrival]]
            }
            if {[dict get $figures skew] > $max_skew} {
                lappend failures [format "%s %s skew %.1f ps" $corner $mode [dict get $figures skew]]
            }
            if {[dict get $figures slew_over] > 0} {
                lappend failures [format "%s %s %d clock pins over the slew limit" $corner $mode [dict get $figures slew_over]]
            }
        }
    }

    # summary
    puts ""
    puts [format "%-18s %7s %6s %6s %9s %9s %7s %10s %11s %15s %9s %s" scene "port ps" sinks macros "min ps" "max ps" \
        "skew" "reg. skew" "SRAM early" "SRAM ps" "slew ps" "slew limits"]
    set worst_latency 0
    set worst_skew 0
    dict for {scene figures} $results {
        dict with figures {
            puts [format "%-18s %7.1f %6d %6d %9.1f %9.1f %7.1f %10.1f %11.1f %7.1f-%-7.1f %9.1f %s" $scene $port_arrival $sinks $macros \
                $latency_min $latency_max $skew $register_skew $sram_offset $macro_min $macro_max $slew_max $slew_limits]
            set worst_latency [expr {max($worst_latency, $latency_max)}]
            set worst_skew [expr {max($worst_skew, $skew)}]
        }
    }
    puts ""
    set figure [format "%s insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f), worst of %d scenes" \
        $clock $worst_latency $max_latency $worst_skew $max_skew [dict size $results]]
    if {[llength $failures] > 0} {
        verdict $check 0 "$figure; [join $failures {; }]"
    }
    verdict $check 1 $figure
}
