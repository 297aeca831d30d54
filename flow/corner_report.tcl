# Timing of the routed design at one corner, on its extracted parasitics.

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

set corner $env(CORNER)
foreach lib $env(LIB_$corner) {
    read_liberty $lib
}
read_db [file join $flow_dir $env(REPORT_STAGE).odb]
source $env(PLATFORM_DIR)/setRC.tcl
read_spef $env(REPORT_SPEF)
read_constraints $env(MODE_SDC)
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $env(MODE_SDC)]]
proc corner_reports {corner mode} {
    puts "corner $corner, mode $mode"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_clock_latency -clock core_clk
    report_clock_skew -clock core_clk
    report_clock_skew -hold -clock core_clk
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}
report_to timing_$env(REPORT_NAME).txt [list corner_reports $corner $mode]

# the paths into the register pins that a metal-only change moved, one a line
# as instance/pin in REPORT_ENDS
if {[info exists env(REPORT_ENDS)] && $env(REPORT_ENDS) ne ""} {
    set handle [open $env(REPORT_ENDS)]
    set ends [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] ""]
    close $handle
    if {[llength $ends] == 0} {
        stop_flow "$env(REPORT_ENDS) names no pin"
    }
    set pins [get_pins $ends]
    if {[llength $pins] != [llength $ends]} {
        stop_flow "$env(REPORT_ENDS): [llength $ends] pins named, [llength $pins] found"
    }
    report_to changed_$env(REPORT_NAME).txt [list report_checks -to $pins -path_delay min_max \
        -group_path_count [llength $ends] -format end -digits 1]
}
