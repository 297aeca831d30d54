# Nets with violations left by the detailed route are routed again, first and
# giving way last, on guides made anew. A wide trunk wire pushed into a jog
# shorter than its own spacing is a violation that no later clean-up opens.
set marker_report $::route_report
if {[detailed_route_num_drvs] > 0} {
    set handle [open $marker_report]
    set names [lsort -unique [regexp -all -inline {net:[^\s,]+} [read $handle]]]
    close $handle
    set names [lmap name $names {string range $name 4 end}]
    puts "nets at the violations, routed again: $names"
    set cleared 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    if {$cleared == 0} {
        stop_flow "no routed net found at the violations of $marker_report"
    }
    global_route -allow_congestion
    detailed_route -first_nets $names -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers end] -droute_end_iter $::route_iterations \
        -output_drc $marker_report
    puts "router violations after routing them again: [detailed_route_num_drvs]"
}
