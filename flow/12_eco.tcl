# ECO on the routed database: setup, hold, slew and load repair on extracted
# wires, routed incrementally. Late fixes restart from this stage.

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
open_stage 11_detailed_route both
set_layers

# The database keeps the global routes of the detailed-route stage. The same
# layer adjustments, M6 reserve included, let the changed nets count the same
# capacity.
set_global_routing_layer_adjustment [join $signal_layers -] $final_route_adjustment
if {$env(REV) eq "bins"} {
    set_global_routing_layer_adjustment M6 0.1
}

# Both modes hold scan_en and scan_mode constant, and a repair under that sees
# no slew on the scan enable tree, which sign-off checks in every mode. The
# case analysis is lifted for this repair. The shift paths that it then times
# as well must meet hold in the scan_shift mode anyway.
read_spef [file join $flow_dir 11_detailed_route.spef]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
report_to eco_slew_before.txt {report_check_types -max_slew -violators}

# Whatever the first repair left. The router's repair extracts, repairs,
# routes the changed nets and extracts again in each round, and takes back a
# round that loses. Hold repair may use the kit's delay cells here too.
# The trunk's last arcs take the delays of the sign-off's reading at each
# corner, which every extraction of this session keeps.
foreach {trunk_corner file} {slow 11_trunk_SS.tcl fast 11_trunk_FF.tcl} {
    source [file join $flow_dir $file]
}
set eco_hold_margin $routed_hold_margin

# For this repair alone the input ports' data may come port_hold_margin
# earlier than the budget allows.
set core_inputs [get_ports {det_valid det_llr[*] det_lba[*] det_last grd_ready scan_in[0] scan_in[1] scan_in[2]
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set pclk_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
    scan_in[15]}]
set_input_delay {*}[at_mean_arrival core_clk] -min -$port_hold_margin $core_inputs
set_input_delay {*}[at_mean_arrival pclk] -min -$port_hold_margin $pclk_inputs
run_hook eco_repair
report_to eco_slew_after.txt {report_check_types -max_slew -violators}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

run_hook finish_route
run_hook route_check
check_placement -verbose
check_supplies

# The extraction reaches the timer only through the SPEF.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $flow_dir 12_eco.spef]
read_spef [file join $flow_dir 12_eco.spef]
report_to eco_worst_slack.txt {report_worst_slack -max}
report_to eco_tns.txt {report_tns}
report_to eco_worst_hold.txt {report_worst_slack -min}
report_to eco_hold_tns.txt {report_tns -min}
report_to eco_ends.txt {report_failing_registers 40}

save_stage 12_eco
