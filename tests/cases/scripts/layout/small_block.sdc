# clock of the small block (ps)
create_clock -name core_clk -period 888.8 [get_ports core_clk]

# A clock-path slew limit that the buffer chain misses on purpose.
set_max_transition 5 -clock_path [get_clocks core_clk]
