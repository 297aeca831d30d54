# Detailed route of the changed nets of a metal-only ECO. Antennas are cured
# with metal bridges alone, since a diode or repeater would add a cell.
detailed_route -bottom_routing_layer [lindex $::eco_layers 0] -top_routing_layer [lindex $::eco_layers end] \
    -droute_end_iter $::route_iterations -bridge_antennas \
    -output_drc [file join $::flow_dir reports eco_route_drc.rpt]
