# Nets with violations left by the detailed route are routed again, first and
# giving way last, on guides made anew, for up to three rounds. A wide trunk
# wire pushed into a jog shorter than its own spacing is a violation that no
# later clean-up opens. Such a net can need more iterations than the whole
# route is given, so these rounds take the router's most.
set marker_report $::route_report
for {set round 1} {$round <= 3 && [detailed_route_num_drvs] > 0} {incr round} {
    set handle [open $marker_report]
    set names [lsort -unique [regexp -all -inline {net:[^\s,]+} [read $handle]]]
    close $handle
    set names [lmap name $names {string range $name 4 end}]
    puts "round $round, nets at the violations, routed again: $names"
    set found 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        incr found
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$found == 0} {
        stop_flow "no net found at the violations of $marker_report"
    }
    global_route -allow_congestion
    detailed_route -first_nets $names -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers end] -droute_end_iter 64 -output_drc $marker_report
    puts "router violations after round $round: [detailed_route_num_drvs]"
}
