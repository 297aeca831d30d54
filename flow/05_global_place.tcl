# Timing-driven global placement of the scan netlist.

source [file join [file dirname [info script]] common.tcl]
open_stage 04_scan_swap
set_layers

global_placement -timing_driven -routability_driven -density $place_density

save_stage 05_global_place
