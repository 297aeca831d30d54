# Congestion probe: global route of the placed design, before the clock tree.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] congestion_map.tcl]
open_stage 07_repair
set_layers
price_wires global_routing
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

set report [file join $flow_dir reports congestion.rpt]
file mkdir [file dirname $report]
tee -variable route_log -quiet [list global_route -allow_congestion -congestion_report_file $report]
puts $route_log
estimate_parasitics -global_routing

# congestion
set sums [draw_congestion $report [file join $flow_dir congestion.png]]
set edges 0
set overflow 0
set handle [open $report]
foreach line [split [read $handle] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr edges
        incr overflow [expr {$usage - $capacity}]
    }
}
close $handle
set worst_tile 0
dict for {key value} $sums {
    set worst_tile [expr {max($worst_tile, $value)}]
}
set summary [format "overflow %d tracks on %d gcell edges, worst 4 um tile %d tracks" $overflow $edges $worst_tile]
puts $summary
set handle [open [file join $flow_dir reports congestion.txt] w]
puts $handle $summary
foreach line [split $route_log "\n"] {
    if {[regexp {GRT-0096|GRT-9010|overflow} $line]} {
        puts $handle $line
    }
}
close $handle

report_to route_wire.txt {report_wire_length -net * -global_route -summary}
report_to route_worst_slack.txt {report_worst_slack -max}
report_to route_tns.txt {report_tns}
report_to route_paths.txt {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
report_to route_ends.txt {report_failing_registers 40}

