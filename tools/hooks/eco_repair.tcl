# The repair of the routed-database stage, as routed_repair, but every round
# that gains is routed. On a narrow miss the plain rounds add buffers that do
# not route in the crowded M6 and are all taken back, so -all_gains also lets
# the router try small gains and shorter ways for late nets that go round.
# Slew, load and setup come first, in rounds without hold repair: a round
# that also pads hold can move a neighbouring hold end by 2 ps, and is then
# taken back with its limit repairs.
unset_dont_use $::hold_cells
repair_routed_timing -setup_margin $::setup_margin -skip_hold -all_gains \
    -design_args [list -slew_margin $::slew_margin] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::eco_hold_margin -all_gains \
    -design_args [list -slew_margin $::slew_margin] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_dont_use $::hold_cells
