#!/bin/sh
# Run from the shell, the script starts itself in the layout tool that ROUTER names. \
exec env SIGNOFF_ARGS="$*" ${ROUTER:?ROUTER must name the layout tool} -threads "${THREADS:-2}" -exit "$0"

# Placed standard-cell area over the core less the macros and their keep-outs

source [file join [file dirname [info script]] common.tcl]

set check utilization
guarded $check {
    set options [parse_arguments {design lef top halo target band freeze}]
    set halo [required $options halo]
    if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]} {
        error "--halo takes the keep-out in x and in y, in um"
    }
    set freeze [dict exists $options freeze]
    if {$freeze} {
        set target [number $options target]
        set band [number $options band]
    }
    set block [load_design $options]

    # standard cells, spares apart
    set cell_area 0.0
    set cells 0
    set spare_area 0.0
    set spares 0
    set unplaced {}
    foreach inst [$block getInsts] {
        if {![is_standard_cell $inst]} {
            continue
        }
        if {![is_placed $inst]} {
            lappend unplaced [$inst getName]
            continue
        }
        set box [$inst getBBox]
        set area [expr {[microns $block [expr {[$box xMax] - [$box xMin]}]] * \
            [microns $block [expr {[$box yMax] - [$box yMin]}]]}]
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    }
    if {[llength $unplaced] > 0} {
        verdict $check 0 "[llength $unplaced] cells are not placed, among them [lindex $unplaced 0]"
    }
    if {$cells == 0} {
        error "no placed standard cells"
    }

    # macros with their keep-outs, clipped to the core
    set core [$block getCoreArea]
    set core_x1 [microns $block [$core xMin]]
    set core_y1 [microns $block [$core yMin]]
    set core_x2 [microns $block [$core xMax]]
    set core_y2 [microns $block [$core yMax]]
    set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
    if {$core_area <= 0} {
        error "the core has no area"
    }
    lassign $halo halo_x halo_y
    set zones {}
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        set box [$inst getBBox]
        lappend zones [list \
            [expr {max($core_x1, [microns $block [$box xMin]] - $halo_x)}] \
            [expr {max($core_y1, [microns $block [$box yMin]] - $halo_y)}] \
            [expr {min($core_x2, [microns $block [$box xMax]] + $halo_x)}] \
            [expr {min($core_y2, [microns $block [$box yMax]] + $halo_y)}]]
    }

    # Keep-outs of neighbouring macros overlap, so the area taken is that of
    # their union, found on the grid of all their edges.
    set xs [lsort -real -unique [concat {*}[lmap zone $zones {list [lindex $zone 0] [lindex $zone 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap zone $zones {list [lindex $zone 1] [lindex $zone 3]}]]]
    set taken 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x1 [lindex $xs $i]
        set x2 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y1 [lindex $ys $j]
            set y2 [lindex $ys [expr {$j + 1}]]
            foreach zone $zones {
                lassign $zone zx1 zy1 zx2 zy2
                if {$zx1 <= $x1 && $x2 <= $zx2 && $zy1 <= $y1 && $y2 <= $zy2} {
                    set taken [expr {$taken + ($x2 - $x1) * ($y2 - $y1)}]
                    break
                }
            }
        }
    }
    set free [expr {$core_area - $taken}]
    if {$free <= 0} {
        error "the macros and their keep-outs cover the core"
    }
    # Spares are placed standard cells and count in the figure that is judged.
    # The logic alone is printed beside it.
    set percent [expr {100.0 * $cell_area / $free}]
    set logic_area [expr {$cell_area - $spare_area}]
    set logic_percent [expr {100.0 * $logic_area / $free}]

    puts [format "core                  %10.1f um2  (%.2f x %.2f um)" $core_area \
        [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]]
    puts [format "macros and keep-outs  %10.1f um2  (%d macros, keep-out %.2f um in x, %.2f um in y)" \
        $taken $macros $halo_x $halo_y]
    puts [format "free core             %10.1f um2" $free]
    puts [format "standard cells        %10.1f um2  (%d cells, %.2f%% of the free core)" $cell_area $cells $percent]
    puts [format "  logic               %10.1f um2  (%d cells, %.2f%% of the free core)" $logic_area \
        [expr {$cells - $spares}] $logic_percent]
    puts [format "  spares              %10.1f um2  (%d cells, %.2f%% of the free core, %.2f%% of the standard cells)" \
        $spare_area $spares [expr {100.0 * $spare_area / $free}] [expr {100.0 * $spare_area / $cell_area}]]

    set figure [format "%.2f%% (%.0f um2 of standard cells in %.0f um2 of free core; logic alone %.2f%%, %d spares %.0f um2)" \
        $percent $cell_area $free $logic_percent $spares $spare_area]
    if {$freeze} {
        set low [expr {$target - $band}]
        set high [expr {$target + $band}]
        verdict $check [expr {$percent >= $low && $percent <= $high}] \
            [format "%s, band %.1f%% to %.1f%%" $figure $low $high]
    }
    verdict $check 1 "$figure, reported only (the band is held with --freeze)"
}
