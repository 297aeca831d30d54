# Setup, hold, slew and load repair on extracted parasitics. The router's own
# repair routes and extracts again after each round, and takes back a round
# that loses.
unset_dont_use $::hold_cells
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::routed_hold_margin \
    -design_args [list -slew_margin $::slew_margin] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_dont_use $::hold_cells
