# Floorplan: outline, rows, tracks, macro stacks and pins.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stacks_$env(FLOORPLAN).tcl]

read_layouts
read_libraries
read_verilog $env(NETLIST)
link_design groyne
read_constraints $env(SDC_FUNC)

# outline
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# macro columns
# A channel lies west of every R0 column and east of every MY column, so the
# pin edges always face a channel and a MY column backs onto the R0 before it.
proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set column_width 0.0
set channels 0
set previous ""
foreach column $stacks {
    lassign $column orientation align first
    set width [lindex [macro_size [find_macro {*}$first]] 0]
    set column_width [expr {$column_width + $width}]
    if {$orientation eq "R0"} {
        incr channels
    } elseif {$orientation ne "MY" || $previous ne "R0"} {
        stop_flow "a $orientation column after a '$previous' column faces no channel"
    }
    set previous $orientation
}
if {$previous ne "R0"} {
    stop_flow "the east column faces the core edge"
}
if {$channels != [llength $channel_weights]} {
    stop_flow "$channels channels but [llength $channel_weights] channel weights"
}
set free_width [expr {$core_width - $column_width}]
set weight_sum [tcl::mathop::+ {*}$channel_weights]

set x $core_left
set channel 0
set placed {}
foreach column $stacks {
    set orientation [lindex $column 0]
    set align [lindex $column 1]
    set entries [lrange $column 2 end]
    set width [lindex [macro_size [find_macro {*}[lindex $entries 0]]] 0]
    if {$orientation eq "R0"} {
        set gap [expr {$free_width * [lindex $channel_weights $channel] / $weight_sum}]
        puts [format "channel %d: %.2f um from x %.2f" $channel $gap $x]
        set x [snap_down [expr {$x + $gap}] $macro_grid]
        incr channel
    }

    set y $core_bottom
    foreach entry $entries {
        set inst [find_macro {*}$entry]
        lassign [macro_size $inst] macro_width macro_height
        set pin_west [expr {$orientation eq "R0"}]
        if {($align eq "pin") == $pin_west} {
            set left $x
        } else {
            set left [expr {$x + $width - $macro_width}]
        }
        place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        lappend placed $inst
        puts [format "%-40s %-17s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orientation $left $y]
        set y [snap_up [expr {$y + $macro_height + $macro_gap}] $macro_grid]
    }
    set x [expr {$x + $width}]
}

# macro legality
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != [llength $placed]} {
    stop_flow "[llength $macros] macros in the netlist, [llength $placed] in the stacks"
}
set core [[block] getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stop_flow "[$inst getName] leaves the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        stop_flow "[$inst getName] is [$inst getOrient]"
    }
    if {[$box yMin] % [dbu $macro_grid] != 0} {
        stop_flow "[$inst getName] is off the M4 track grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            stop_flow "[$first getName] overlaps [$second getName]"
        }
    }
}

# rows round the macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# Pins are placed by rule rather than by the placer, so that both revisions
# share one pin placement.
proc track_positions {layer from to count} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set low [dbu $from]
    set high [dbu $to]
    set usable {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} {
            lappend usable $track
        }
    }
    if {[llength $usable] < $count} {
        stop_flow "$count pins do not fit on $layer between $from and $to"
    }
    if {$count == 1} {
        return [list [microns [lindex $usable [expr {[llength $usable] / 2}]]]]
    }
    set step [expr {double([llength $usable] - 1) / ($count - 1)}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [microns [lindex $usable [expr {round($i * $step)}]]]
    }
    return $positions
}

proc place_side {side from to pins} {
    if {$side in {west east}} {
        set layer $::pin_layer_horizontal
    } else {
        set layer $::pin_layer_vertical
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [microns [$tech_layer getWidth]]
    set units [[block] getDbUnitsPerMicron]
    set length [expr {max(4 * $width, [$tech_layer getArea] / ($units * $units) / $width)}]
    set positions [track_positions $layer $from $to [llength $pins]]
    foreach pin $pins position $positions {
        switch $side {
            west  { set location [list 0 $position]; set size [list $length $width] }
            east  { set location [list $::die_width $position]; set size [list $length $width] }
            south { set location [list $position 0]; set size [list $width $length] }
            north { set location [list $position $::die_height]; set size [list $width $length] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]

# clock and reset at the south-west corner, beside the read-channel clock
place_side west 3.0 5.0 {core_clk core_rst_n}

# detector stream, west edge above the clock
place_side west 8.0 [expr {$half_height - 10}] [concat det_valid det_last det_ready [bus det_llr 32] [bus det_lba 48]]

# grade stream, west half of the north edge
place_side north 8.0 [expr {$half_width - 8}] [concat grd_valid grd_ready [bus grd_data 128]]

# APB with its clock and reset, east half of the north edge
set apb_first [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pstrb 4] [bus apb_pprot 3] [bus apb_pwdata 32]]
set apb_last [concat [bus apb_prdata 32] apb_pready apb_pslverr]
place_side north [expr {$half_width + 8}] [expr {$die_width - 8}] [concat $apb_first pclk presetn $apb_last]

# scan, south edge
set scan_pins {scan_en scan_mode}
for {set i 0} {$i < 16} {incr i} {
    lappend scan_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
place_side south 20.0 [expr {$die_width - 20}] $scan_pins

foreach term [[block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$term getBPins]] == 0 || [[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
        stop_flow "port [$term getName] has no pin"
    }
}

save_stage 01_floorplan
