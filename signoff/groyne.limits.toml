# Groyne-LDPC decoder and margin grader: the specification's limits
kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 1.5
macro_mw.fakeram7_64x256 = 0.6
macro_mw.fakeram7_2048x39 = 0.6
macro_mw.fakeram_256x64 = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "grd_*"
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_sector_load_cycles"
max = 4608

[[goal]]
figure = "iteration_edges"
value = "bench_iteration_cycles * bench_rows_per_cycle"
max = 110592

# outline fixed at RTL freeze: 3:2 die of 364.50 x 243.00 um, 44% with the base netlist
[[goal]]
figure = "die_area_um2"
min = 88573.0
max = 88574.0
