# Database, netlist and parasitics of a layout changed in metal, read from its
# spliced DEF, with the same reports as the finish stage.

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
read_corner_libraries
read_layouts
set final_dir [file join $flow_dir final]
read_def [file join $final_dir groyne.def]
set_layers
price_wires global_routing
read_constraints $env(SDC_FUNC)
set_propagated_clock [all_clocks]

report_to antennas.txt {check_antennas}
report_to placement.txt {check_placement -verbose}
check_supplies
report_to final_area.txt {report_design_area}
report_to final_cells.txt {report_cell_usage}
report_to final_flavours.txt {report_flavours}

save_stage 13_finish
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $final_dir groyne.v]

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $final_dir groyne.spef]
read_spef [file join $final_dir groyne.spef]
report_to final_worst_slack.txt {report_worst_slack -max}
report_to final_tns.txt {report_tns}
report_to final_worst_hold.txt {report_worst_slack -min}
report_to final_hold_tns.txt {report_tns -min}
report_to final_ends.txt {report_failing_registers 40}
report_to final_paths.txt {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
