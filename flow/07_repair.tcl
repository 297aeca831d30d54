# Placement repair: port buffers, design rules, setup timing, legal placement.

source [file join [file dirname [info script]] common.tcl]
open_stage 06_scan_stitch
set_layers

# spare cells, fixed before any repair
source [file join $flow_scripts spare_cells.tcl]
estimate_parasitics -placement

# The scan controls stay free while buffering. Under their case analysis they
# would get neither a port buffer nor a tree for the 17,000 scan enables.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
buffer_ports -buffer_cell $port_buffer
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# paths as the RTL has them
# The paths that still fail before timing repair are the ones to shorten in
# the RTL, so they are kept, grouped by the registers at their ends.
estimate_parasitics -placement
report_to design_worst_slack.txt {report_worst_slack -max}
report_to design_tns.txt {report_tns}
report_to design_paths.txt {report_checks -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} -digits 1}
report_to design_ends.txt {report_failing_registers 60}

repair_timing -setup
detailed_placement
check_placement -verbose
check_supplies

# timing at SS
estimate_parasitics -placement
tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    stop_flow "unconstrained endpoints"
}
report_to worst_slack.txt {report_worst_slack -max}
report_to tns.txt {report_tns}
report_to paths.txt {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1}
report_to ends.txt {report_failing_registers 60}
report_to area.txt {report_design_area}
report_to cells.txt {report_cell_usage}
report_to flavours.txt {report_flavours}

save_stage 07_repair
write_def [file join $flow_dir 07_repair.def]
write_verilog -remove_cells {TAPCELL*} [file join $flow_dir 07_repair.v]
