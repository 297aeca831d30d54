# groyne, functional mode (times in ps, loads in fF)

# clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakerams have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# scan off
# Functional mode holds the scan enable and the scan mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk: detector stream, west edge
set outside [at_mean_arrival core_clk]
set detector_inputs [get_ports {det_valid det_llr[*] det_lba[*] det_last}]
set_input_delay {*}$outside -max 360 $detector_inputs
set_input_delay {*}$outside -min 0 $detector_inputs
set_output_delay {*}$outside -max 400 [get_ports det_ready]
set_output_delay {*}$outside -min 0 [get_ports det_ready]

# core_clk: grade stream, north edge
# grd_ready has no budget of its own and takes the stream's 490 ps.
set_input_delay {*}$outside -max 490 [get_ports grd_ready]
set_input_delay {*}$outside -min 0 [get_ports grd_ready]
set grade_outputs [get_ports {grd_valid grd_data[*]}]
set_output_delay {*}$outside -max 490 $grade_outputs
set_output_delay {*}$outside -min 0 $grade_outputs

# pclk: APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# resets
# Both resets are asynchronous. Each reaches the first stage of its two-flop
# synchronizer and, through one gate, the handshake outputs of its ports
# (det_ready and grd_valid, apb_pready), which drop as the reset falls. The
# bound of one period of the capturing clock lets the synchronizer see an edge
# within a cycle, and has the outputs low at the receiver, after their output
# budgets, within a period of the fall. The bound counts from the pin, so the
# input delay is set against the ideal clock edge and not the mean clock
# arrival, which would add the tree's latency to it. Hold has no meaning there.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 888.8 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# core_clk and pclk crossings
# The APB handshake holds address, data, read data and error in registers
# while the request or acknowledge level passes a two-flop synchronizer, so
# the held words are read two cycles after the level is seen. Bounding every
# crossing to one core period keeps the words ahead of the level; hold
# between the asynchronous clocks has no meaning.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# scan ports
# The scan ports are idle in this mode. Chains 0 to 14 hold core_clk flops and
# chain 15 the pclk flops, and each port keeps a short budget, so that its
# wire to the chain stays short.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 200 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 200 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 200 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
