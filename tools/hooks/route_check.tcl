# The router's own rule check of the whole layout, which routes nothing. A
# violation left by the ECO's routing stops the flow.
detailed_route -check_only -output_drc [file join $::flow_dir reports eco_drc.rpt] \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end]
set violations [detailed_route_num_drvs]
puts "router violations after the ECO: $violations"
if {$violations != 0} {
    stop_flow "$violations router violations after the ECO, see reports/eco_drc.rpt"
}
