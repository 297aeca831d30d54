# Global route against real capacity, repair on the routed wires, fill.

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] congestion_map.tcl]
open_stage 09_cts_repair both
set_layers
price_wires global_routing
set_global_routing_layer_adjustment [join $signal_layers -] $final_route_adjustment

# In the bins drop, the guides keep a tenth of M6 free, as in the detailed
# route stage (the traffic to Q bank 1 over column 5).
if {$env(REV) eq "bins"} {
    set_global_routing_layer_adjustment M6 0.1
}

# The router writes its congestion report only where edges overflow. Without
# one, its log must say so too.
proc route_overflow {report log {reserve 0}} {
    set edges 0
    set overflow 0
    if {![file exists $report]} {
        if {[regexp {GRT-9010} $log]} {
            stop_flow "the router reports overflow but wrote no congestion report"
        }
        return {0 0}
    }
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            if {$usage - $capacity > $reserve} {
                incr edges
                incr overflow [expr {$usage - $capacity - $reserve}]
            }
        }
    }
    close $handle
    return [list $edges $overflow]
}

set report [file join $flow_dir reports global_route.rpt]
file mkdir [file dirname $report]
file delete $report
tee -variable route_log [list global_route -allow_congestion -congestion_report_file $report]
if {[file exists $report]} {
    draw_congestion $report [file join $flow_dir global_route.png]
}
lassign [route_overflow $report $route_log] edges overflow
puts "global route: $overflow tracks over real capacity on $edges gcell edges"
estimate_parasitics -global_routing
report_to global_route_worst_slack.txt {report_worst_slack -max}
report_to global_route_worst_hold.txt {report_worst_slack -min}

# repair on the routed wires
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement

# Decaps and fillers go in before detailed routing, because decaps placed
# among routed wires can break their spacing. Taps stay where they are.
filler_placement $fill_cells
check_placement -verbose
file delete $report
tee -variable route_log [list global_route -end_incremental -congestion_report_file $report]

# The M6 reserve lowers the capacity in the report by one track on a gcell
# edge over the macros (a tenth of 8 M6 tracks, rounded), so one track over it
# on an edge is still within the real capacity.
set reserve [expr {$env(REV) eq "bins" ? 1 : 0}]
lassign [route_overflow $report $route_log $reserve] edges overflow
set summary "overflow $overflow tracks over real capacity on $edges gcell edges"
puts $summary
report_to global_route.txt [list puts $summary]
if {$overflow > 0} {
    stop_flow "global route overflows real capacity by $overflow tracks"
}

estimate_parasitics -global_routing
report_to routed_worst_slack.txt {report_worst_slack -max}
report_to routed_tns.txt {report_tns}
report_to routed_worst_hold.txt {report_worst_slack -min}
report_to routed_ends.txt {report_failing_registers 40}
report_to routed_paths.txt {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
report_to antennas_global.txt {check_antennas}
check_supplies

save_stage 10_global_route
