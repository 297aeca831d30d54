#!/bin/sh
# Run from the shell, the script starts itself in the layout tool that ROUTER names. \
exec env SIGNOFF_ARGS="$*" ${ROUTER:?ROUTER must name the layout tool} -threads "${THREADS:-2}" -exit "$0"

# Worst hold path from input ports at one corner, with the reference pin that their budget counts from

source [file join [file dirname [info script]] .. signoff common.tcl]

set check port_hold
set allowed {design lef liberty sdc spef port clock sdc-first}

proc read_parasitics {options} {
    read_spef [existing [required $options spef]]
}

# The figures of the worst path, read from its clock-expanded report.
proc path_figures {text} {
    set lines [split $text \n]
    set figures {}
    set required 0
    set previous ""
    foreach line $lines {
        if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+\S*\s*input external delay} $line -> time]} {
            if {![regexp {([-0-9.]+) [\^v] (\S+) \(\S+\)$} $previous -> reference_time reference]} {
                error "no reference pin before the input delay: $previous"
            }
            dict set figures reference $reference
            dict set figures reference_time $reference_time
            dict set figures external $time
        } elseif {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time] && !$required} {
            dict set figures arrival $time
            set required 1
        } elseif {$required && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock uncertainty} $line]} {
            if {![regexp {([-0-9.]+) [\^v] (\S+) \(\S+\)$} $previous -> time pin]} {
                error "no capturing clock pin before the uncertainty: $previous"
            }
            dict set figures capture $time
            dict set figures capture_pin $pin
        } elseif {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> time]} {
            dict set figures slack $time
        }
        if {[string trim $line] ne ""} {
            set previous $line
        }
    }
    foreach name {reference external arrival capture slack} {
        if {![dict exists $figures $name]} {
            error "the path report gives no $name"
        }
    }
    return $figures
}

guarded $check {
    set options [parse_arguments $allowed]
    set ports [required $options port]
    set clock [required $options clock]
    set sdc_first [dict exists $options sdc-first]
    read_liberty_files [required $options liberty]
    set block [load_design $options]

    # The constraints count the port budgets from the mean clock arrival,
    # which they measure when they are read. Read after the parasitics, as
    # the flow's corner report and sign-off read them, they measure it on the
    # extracted tree; read before, on the tree without wires.
    if {!$sdc_first} {
        read_parasitics $options
    }
    set clock_tree_built 1
    foreach file [existing [required $options sdc]] {
        source $file
    }
    set_propagated_clock [all_clocks]
    if {$sdc_first} {
        read_parasitics $options
    }

    # A hand-off SDC names its reference pins itself and reads no helper, so
    # the helper that the project's constraints read is taken for the mean.
    if {[info commands mean_clock_arrival] eq ""} {
        source [file join $env(SIGNOFF_SDC_DIR) sdc.tcl]
    }
    set mean [mean_clock_arrival $clock]

    set port_pins [get_ports $ports]
    if {[llength $port_pins] == 0} {
        error "no port $ports"
    }
    with_output_to_variable text [list report_checks -path_delay min -from $port_pins \
        -format full_clock_expanded -digits 2]
    set figures [path_figures $text]
    set reference [dict get $figures reference]
    with_output_to_variable arrival [list report_arrival -digits 2 [get_pins $reference]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
        error "no $clock arrival at $reference"
    }
    puts $text
    puts [format "reference pin: %s, early %.2f ps, late %.2f ps, midpoint %.2f ps" $reference $early $late \
        [expr {($early + $late) / 2}]]
    puts [format "reference pin early: %.2f ps, mean %s arrival: %.2f ps, capture late: %.2f ps at %s" \
        [dict get $figures external] $clock $mean [dict get $figures capture] [dict get $figures capture_pin]]
    puts [format "port to D pin: %.2f ps, slack: %+.2f ps" \
        [expr {[dict get $figures arrival] - [dict get $figures external]}] [dict get $figures slack]]
}
