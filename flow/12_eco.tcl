# ECO on the routed database: setup, hold, slew and load repair on extracted
# wires, routed incrementally. Late fixes restart from this stage.

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
open_stage 11_detailed_route both
set_layers

# Whatever the first repair left, on the routed database. The router's repair
# extracts, repairs, routes the changed nets and extracts again in each round,
# and takes back a round that loses. Hold repair may use the kit's delay cells
# here too.
run_hook routed_repair
run_hook finish_route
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
