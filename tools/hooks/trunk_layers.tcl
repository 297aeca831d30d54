# The core_clk trunk keeps to M6 and M7.
set_net_routing -layers [join $::trunk_layers -] [get_nets $::trunk_nets]
