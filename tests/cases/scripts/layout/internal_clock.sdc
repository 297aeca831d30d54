# clock of the small block on a buffer's output rather than on its port (ps)
create_clock -name core_clk -period 888.8 [get_pins clock_buffer_1/Y]
