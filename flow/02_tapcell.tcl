# Tap and end cells on every row.

source [file join [file dirname [info script]] common.tcl]
open_stage 01_floorplan

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 02_tapcell
