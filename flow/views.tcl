# Hand-off views of the routed block, one a session: the Liberty model of one
# corner, the LEF abstract, or the constraints of one mode.

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

set view $env(VIEW)
set output $env(VIEW_FILE)
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]
foreach lib $env(LIB_$corner) {
    read_liberty $lib
}
read_db [file join $flow_dir 13_finish.odb]
source $env(PLATFORM_DIR)/setRC.tcl

# The tool's own first line gives way to the view's header.
proc write_with_header {file header} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text
    set handle [open $file w]
    puts -nonewline $handle "$header\n$text"
    close $handle
}

switch $view {
    liberty {
        # One corner a session, from constraints without the port drivers:
        # write_timing_model would count the clock port's driving cell into
        # every arc, and several corners in one session give the fast model
        # the slow clock-to-output.
        read_spef [file join $flow_dir final groyne.spef]
        read_constraints $env(VIEW_SDC)
        set_propagated_clock [all_clocks]
        set name groyne_[string tolower $corner]
        write_timing_model -library_name $name -cell_name groyne $output
        write_with_header $output "/* $name: timing model of the routed groyne ($env(REV)) at $corner, written by flow/views.tcl */"
    }
    lef {
        # Every layer from M1 to M8 is blocked over the whole block. M9 is
        # left to the supply pins, which the top joins there.
        write_abstract_lef -bloat_occupied_layers $output
        set handle [open $output]
        set lines [split [read $handle] "\n"]
        close $handle
        set kept {}
        set in_obstruction 0
        set skip 0
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obstruction 1
            } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
                set in_obstruction 0
                set skip 0
            } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                set skip [expr {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8}}]
            }
            if {!$skip} {
                lappend kept $line
            }
        }
        set handle [open $output w]
        puts -nonewline $handle [join $kept "\n"]
        close $handle
        write_with_header $output "# groyne.lef: abstract of the routed groyne ($env(REV)), written by flow/views.tcl"
    }
    sdc {
        read_spef [file join $flow_dir final groyne.spef]
        read_constraints $env(VIEW_SDC)
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $output
        write_with_header $output "# [file tail $output]: constraints of the routed groyne ($env(REV)) as timed at sign-off, written by flow/views.tcl"
    }
    default {
        stop_flow "unknown view $view"
    }
}
