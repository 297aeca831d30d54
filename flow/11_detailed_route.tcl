# Detailed route on M2 to M7, with pins reached on M1, and the first repair on the routed wires.

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
open_stage 10_global_route both
set_layers
set_global_routing_layer_adjustment [join $signal_layers -] $final_route_adjustment

# M6 is the only horizontal layer over the macros. In the bins drop, the
# traffic from the lanes to Q bank 1 overloads it over column 5, and detailed
# routing closes only when the guides keep a tenth of M6 free.
if {$env(REV) eq "bins"} {
    set_global_routing_layer_adjustment M6 0.1
}

# The guides are not kept in the database, so the global route is made again.
global_route -allow_congestion
set route_report [file join $flow_dir reports route_drc.rpt]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -droute_end_iter $route_iterations -output_drc $route_report {*}$env(ROUTE_ARGS)
run_hook clear_markers

# The first repair on the routed wires runs here, on the global route that
# guided them. In a session of its own the same repair found the routes of
# the long shifter nets already full and stayed at -281 ps.
# Setup as routed, before any repair, against the global route's figure.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
report_to detailed_route_unrepaired_worst_slack.txt {report_worst_slack -max}
run_hook routed_repair
run_hook finish_route
save_stage 11_detailed_route
write_def [file join $flow_dir 11_detailed_route.def]

# Parasitics for the timing of each corner ahead of the ECO. The extraction
# reaches the timer only through the SPEF.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $flow_dir 11_detailed_route.spef]
read_spef [file join $flow_dir 11_detailed_route.spef]
report_to detailed_route_worst_slack.txt {report_worst_slack -max}
report_to detailed_route_worst_hold.txt {report_worst_slack -min}
