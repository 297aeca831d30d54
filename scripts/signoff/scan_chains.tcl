#!/bin/sh
# Run from the shell, the script starts itself in the layout tool that ROUTER names. \
exec env SIGNOFF_ARGS="$*" ${ROUTER:?ROUTER must name the layout tool} -threads "${THREADS:-2}" -exit "$0"

# Scan chains of a layout, from each scan output back to its scan input, written for the shift simulation

source [file join [file dirname [info script]] common.tcl]

set check scan_chains
set scan_in scan_in
set scan_out scan_out

proc driver_of {net} {
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers $pin
        }
    }
    if {[llength $drivers] != 1} {
        error "[$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc input_pins {inst} {
    set pins {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The clock port behind a flop, through buffers, inverters and clock gates.
proc clock_port {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is not connected"
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set inst [[driver_of $net] getInst]
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$inst findITerm A]
        }
        if {$pin eq "NULL"} {
            error "the clock of a chain passes [$inst getName], which is no buffer or clock gate"
        }
    }
    error "no clock port within 64 cells"
}

guarded $check {
    set options [parse_arguments {design lef top liberty output}]
    set output [required $options output]
    read_liberty_files [required $options liberty]
    set block [load_design $options]

    set chains {}
    set index 0
    while {[set out_port [$block findBTerm "$scan_out\[$index\]"]] ne "NULL"} {
        set net [$out_port getNet]
        if {$net eq "NULL"} {
            error "$scan_out\[$index\] is not connected"
        }

        # Walk back from the scan output over flops, buffers and inverters.
        set flops {}
        set inversions 0
        set clocks {}
        set seen {}
        while 1 {
            set ports [lmap port [$net getBTerms] {expr {[$port getIoType] eq "INPUT" ? [$port getName] : [continue]}}]
            if {[llength $ports] > 0} {
                if {$ports ne [list "$scan_in\[$index\]"]} {
                    error "chain $index starts at [join $ports], not $scan_in\[$index\]"
                }
                break
            }
            set pin [driver_of $net]
            set inst [$pin getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                error "chain $index meets $name twice"
            }
            dict set seen $name 1
            set cell [get_cells $name]
            set leaves [[$pin getMTerm] getName]
            set scan_pin [$inst findITerm SI]
            if {$scan_pin ne "NULL" && [get_property $cell is_sequential]} {
                if {$leaves ni {Q QN}} {
                    error "chain $index leaves $name by $leaves"
                }
                if {$leaves eq "QN"} {
                    incr inversions
                }
                lappend flops $name
                dict set clocks [clock_port [$inst findITerm CLK]] 1
                set next $scan_pin
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                if {[get_property $cell is_inverter]} {
                    incr inversions
                }
                set next [lindex [input_pins $inst] 0]
            } else {
                error "chain $index passes $name ([[$inst getMaster] getName]), which is no scan flop, buffer or inverter"
            }
            set net [$next getNet]
            if {$net eq "NULL"} {
                error "$name/[[$next getMTerm] getName] is not connected"
            }
        }
        if {[llength $flops] == 0} {
            error "chain $index holds no flops"
        }
        lappend chains [list $index [lreverse $flops] $inversions [dict keys $clocks]]
        incr index
    }
    if {[llength $chains] == 0} {
        error "no port $scan_out\[0\]"
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            incr scan_flops
        }
    }

    # One line for each chain, then its flops from scan input to scan output.
    set handle [open $output w]
    set total 0
    foreach chain $chains {
        lassign $chain index flops inversions clocks
        puts $handle "chain $index $scan_in\[$index\] $scan_out\[$index\] [llength $flops] $inversions [join $clocks ,]"
        foreach flop $flops {
            puts $handle "flop $flop"
        }
        puts [format "chain %2d  %-10s %5d flops, %5d inversions" $index [join $clocks ,] [llength $flops] $inversions]
        incr total [llength $flops]
    }
    close $handle
    verdict $check 1 "[llength $chains] chains, $total of $scan_flops scan flops, written to $output"
}
