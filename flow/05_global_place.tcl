# Timing-driven global placement of the scan netlist.

source [file join [file dirname [info script]] common.tcl]
# The placement is found with the platform's wire values, as at RTL freeze.
open_stage 04_scan_swap single platform
set_layers

global_placement -timing_driven -routability_driven -density $place_density

save_stage 05_global_place
