# Power grid from the M1 and M2 rails up to the M9 straps, the block's supply pins.

source [file join [file dirname [info script]] common.tcl]
open_stage 02_tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer settings} {
    dict with settings {
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $strap_m8
add_straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default vias above M6 break the kit's cut spacing, so the cuts get a pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The fakerams carry their supply on M4 stripes, which the M5 straps cross.
define_pdn_grid -name macros -macro -default -orient {R0 MY} -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies

save_stage 03_pdn
