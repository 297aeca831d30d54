# d_in counts from the clock edge, without a reference pin
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_input_delay 0 -clock core_clk [get_ports d_in]
