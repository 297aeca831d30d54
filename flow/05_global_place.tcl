# Timing-driven global placement of the scan netlist.

source [file join [file dirname [info script]] common.tcl]
# The placement is found with the platform's wire values, as at RTL freeze.
open_stage 04_scan_swap single platform
set_layers

# Timing weights the nets, but the placer's own buffering is left out: it
# buffered some 9,800 nets against the platform's wire values, and 8,400 of its
# buffers stayed to the end in release 1.4. Placement repair buffers what the
# placed design needs.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

save_stage 05_global_place
