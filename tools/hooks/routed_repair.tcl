# Setup, slew and load repair on extracted parasitics. The router's own
# repair routes and extracts again after each round, and takes back a round
# that loses. Hold waits for the ECO stage, which reads the trunk as the
# sign-off does.
repair_routed_timing -setup_margin $::setup_margin -skip_hold \
    -design_args [list -slew_margin $::slew_margin] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
