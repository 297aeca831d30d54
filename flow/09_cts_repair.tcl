# Timing repair behind the clock tree: setup at SS and hold at FF.

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
open_stage 08_cts both
set_layers
estimate_parasitics -placement

report_to cts_worst_slack.txt {report_worst_slack -max}
report_to cts_worst_hold.txt {report_worst_slack -min}

# The buffers that hold repair puts in front of the macro inputs are counted.
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] 1
}

# Slew and load first. The scan controls are freed as at placement, so that
# the enables of the clock gate copies are buffered too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin

# Hold repair may use the kit's delay cells, which the synthesis and setup
# repair leave alone for their crowded M1 pins. One of them does the work of
# three to four small buffers in front of a macro input.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

set at_macros {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        set net [$term getNet]
        while {1} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || [dict exists $before [$driver getName]]} {
                break
            }
            set inputs {}
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            dict set at_macros [$driver getName] 1
            set net [[lindex $inputs 0] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
    }
}
set added [expr {[llength [[block] getInsts]] - [dict size $before]}]
set summary "cells added by repair: $added, of them in front of macro inputs: [dict size $at_macros]"
puts $summary
report_to repair_cells.txt [list puts $summary]

estimate_parasitics -placement
report_to repair_worst_slack.txt {report_worst_slack -max}
report_to repair_tns.txt {report_tns}
report_to repair_worst_hold.txt {report_worst_slack -min}
report_to repair_hold_tns.txt {report_tns -min}
report_to repair_ends.txt {report_failing_registers 40}
report_to repair_paths.txt {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
report_to repair_hold_paths.txt {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}
check_supplies

save_stage 09_cts_repair
