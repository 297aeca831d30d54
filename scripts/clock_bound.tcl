# Timing sessions for clock_bound.py, which passes its inputs in BOUND_* variables

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc existing {files} {
    foreach file $files {
        if {![file isfile $file] || [file size $file] == 0} {
            error "no such file, or empty: $file"
        }
    }
    return $files
}

proc to_ps {value} {
    if {![string is double -strict $value]} {
        error "no timing figure: $value"
    }
    return [expr {$value * [sta::unit_scale time] / 1e-12}]
}

# generated netlist: arrival and slew at each listed pin
proc time_fixture {} {
    foreach lef [existing [setting BOUND_LEF]] {
        read_lef $lef
    }
    foreach lib [existing [setting BOUND_LIBERTY]] {
        read_liberty $lib
    }
    read_verilog [existing [setting BOUND_NETLIST]]
    link_design [setting BOUND_TOP]
    eval [setting BOUND_DERATES]
    set inputs [get_ports -quiet in_*]
    if {[llength $inputs] == 0} {
        error "the netlist has no in_* ports"
    }
    foreach port $inputs {
        set name [get_full_name $port]
        create_clock -name $name -period 1000 $port
    }
    set_propagated_clock [all_clocks]
    set_input_transition [setting BOUND_INPUT_SLEW] $inputs
    read_spef [existing [setting BOUND_SPEF]]

    set handle [open [existing [setting BOUND_PINS]]]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "no pin $name"
        }
        puts [format "PIN %s %.3f %.3f" $name [to_ps [get_property $pin arrival_max_rise]] \
            [to_ps [get_property $pin slew_max]]]
    }
}

# clock network below one pin
# Buffers and clock gates are passed, and a register clock pin ends the walk.
proc sinks_below {start} {
    set found {}
    set todo [list [list $start 0]]
    set seen {}
    while {[llength $todo] > 0} {
        lassign [lindex $todo 0] driver gated
        set todo [lrange $todo 1 end]
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] == 0 || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[get_property $load is_register_clock]} {
                lappend found [list $load $gated]
                continue
            }
            set cell [get_cells -of_objects $load]
            set is_gate [get_property $cell is_clock_gate]
            if {[get_property $cell is_sequential] && !$is_gate} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                lappend todo [list $output [expr {$gated || $is_gate}]]
            }
        }
    }
    return $found
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# routed layout: each tap's register clock pins
proc time_layout {} {
    foreach lib [existing [setting BOUND_LIBERTY]] {
        read_liberty $lib
    }
    read_db [existing [setting BOUND_DB]]
    set block [ord::get_db_block]
    read_sdc [existing [setting BOUND_SDC]]
    set_propagated_clock [all_clocks]
    read_spef [existing [setting BOUND_SPEF]]
    set clock [setting BOUND_CLOCK]

    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
        error "no placed port $clock"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set port_arrival [to_ps [get_property [get_ports $clock] arrival_max_rise]]
    puts [format "PORT %s %.3f %.3f %.3f" $clock [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $port_arrival]

    set counted {}
    set taps {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_tap_\d+$} [$inst getName]]} {
            lappend taps [$inst getName]
        }
    }
    set taps [lsort -dictionary $taps]
    if {[llength $taps] == 0} {
        error "no clock_tap_N instances in [setting BOUND_DB]"
    }
    foreach tap $taps {
        set inst [$block findInst $tap]
        set box [$inst getBBox]
        puts [format "TAP %s %.3f %.3f" $tap [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        foreach sink [sinks_below [get_pins $tap/Y]] {
            lassign $sink pin gated
            set name [get_full_name $pin]
            set cell [get_full_name [get_cells -of_objects $pin]]
            set term [[$block findInst $cell] findITerm [get_property $pin lib_pin_name]]
            lassign [$term getAvgXY] placed x y
            if {!$placed} {
                set box [[$term getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set arrival [expr {[to_ps [get_property $pin arrival_max_rise]] - $port_arrival}]
            puts [format "SINK %s %s %.3f %.3f %.3f %d" $tap $name [microns $x] [microns $y] $arrival $gated]
            dict set counted $name 1
        }
    }

    # register clock pins that no tap reaches, macros aside
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![dict exists $counted $name] && ![[$inst getMaster] isBlock]} {
            puts [format "ELSEWHERE %s %.3f" $name [expr {[to_ps [get_property $pin arrival_max_rise]] - $port_arrival}]]
        }
    }
}

if {[catch {
    switch [setting BOUND_MODE] {
        fixture { time_fixture }
        layout { time_layout }
        default { error "unknown BOUND_MODE $::env(BOUND_MODE)" }
    }
} message]} {
    puts "ERROR [lindex [split $message \n] 0]"
    exit 1
}
puts "DONE"
