# Spare cells for metal-only fixes, sourced by the placement repair.
#
# Each cluster is a block of three rows holding the gates of spare_mix, a flop
# and tie cells. Gates and ties are dont_touch and every gate input sits on a
# tie net, so no repair sizes, buffers or removes them. The flop stays free,
# since the tree builder stops on a dont_touch flop; its clock and data pins
# are tied, so it joins neither the tree nor a scan chain. The blocks are
# fixed before repair, so the repairs, the tree and the router work round them.

if {[llength $spare_mix] == 0} {
    puts "no spare cells"
    return
}

proc spare_registers {} {
    set registers {}
    foreach inst [[block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend registers $inst
        }
    }
    return $registers
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# registers of the clock gates that the clusters keep away from
proc keep_off_points {} {
    set points {}
    foreach name $::spare_keep_off {
        set gate [[block] findInst $name]
        if {$gate eq "NULL"} {
            stop_flow "spare_keep_off names $name, which is not in the design"
        }
        lappend points [inst_center $gate]
        set net [[$gate findITerm GCLK] getNet]
        foreach term [$net getITerms] {
            if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
                lappend points [inst_center [$term getInst]]
            }
        }
    }
    return $points
}

# candidate centres: a grid over the rows, away from their ends
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$row getOrient]]
}
set core [[block] getCoreArea]
set points_file [file join $flow_dir spare_points.txt]
set handle [open $points_file w]
foreach inst [spare_registers] {
    puts $handle "register [join [inst_center $inst]]"
}
foreach point [keep_off_points] {
    puts $handle "keep_off [join $point]"
}
set candidates 0
for {set y [expr {[microns [$core yMin]] + $spare_grid / 2}]} {$y < [microns [$core yMax]]} {set y [expr {$y + $spare_grid}]} {
    for {set x [expr {[microns [$core xMin]] + $spare_grid / 2}]} {$x < [microns [$core xMax]]} {set x [expr {$x + $spare_grid}]} {
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {$y >= $y0 - $row_height && $y < $y1 + $row_height && $x >= $x0 + $spare_row_margin && $x <= $x1 - $spare_row_margin} {
                puts $handle "site $x $y"
                incr candidates
                break
            }
        }
    }
}
close $handle

set centres_file [file join $flow_dir spare_centres.txt]
if {[catch {exec python3 [file join $flow_scripts spare_plan.py] --points $points_file --reach $spare_reach \
        --clearance $spare_clearance --out $centres_file} result]} {
    stop_flow "spare plan: $result"
}
puts $result

# rows by their lower edge, for the blocks
set rows_at {}
foreach row $rows {
    lassign $row x0 y0 x1 y1 orient
    dict lappend rows_at [format %.3f $y0] [list $x0 $x1 $orient]
}

# fixed cells and macros, which a block must not overlap
set obstacles {}
foreach inst [[block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 - 1e-6 && $x1 > $a0 + 1e-6 && $y0 < $b1 - 1e-6 && $y1 > $b0 + 1e-6} {
            return 1
        }
    }
    return 0
}

# masters of the mix and the width of a block's row
set cells {}
set total_width 0.0
set widest 0.0
foreach {kind master count} $spare_mix {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        stop_flow "spare master $master not found"
    }
    for {set n 1} {$n <= $count} {incr n} {
        lappend cells [list $kind $n $found]
        set total_width [expr {$total_width + [microns [$found getWidth]]}]
        set widest [expr {max($widest, [microns [$found getWidth]])}]
    }
}
set block_width [expr {ceil(($total_width / $spare_block_rows + $widest) / $site_width) * $site_width}]

# A block's origin: the site nearest the centre from which all its rows exist
# and nothing fixed is in the way, searched outward row by row and site by site.
proc block_origin {x y} {
    set rows_needed $::spare_block_rows
    set height [expr {$rows_needed * $::row_height}]
    set core [[block] getCoreArea]
    set base_y [microns [$core yMin]]
    set base_x [microns [$core xMin]]
    set start_row [expr {round(($y - $height / 2 - $base_y) / $::row_height)}]
    set start_site [expr {round(($x - $::block_width / 2 - $base_x) / $::site_width)}]
    for {set ring 0} {$ring < 200} {incr ring} {
        foreach row_step [list 0 [expr {-$ring}] $ring] {
            foreach site_step [list [expr {-$ring * 4}] [expr {$ring * 4}] 0] {
                set row [expr {$start_row + $row_step}]
                set x0 [expr {$base_x + ($start_site + $site_step) * $::site_width}]
                set x1 [expr {$x0 + $::block_width}]
                set fits 1
                set orients {}
                for {set r 0} {$r < $rows_needed} {incr r} {
                    set y0 [format %.3f [expr {$base_y + ($row + $r) * $::row_height}]]
                    set inside 0
                    if {[dict exists $::rows_at $y0]} {
                        foreach span [dict get $::rows_at $y0] {
                            lassign $span a0 a1 orient
                            if {$x0 >= $a0 - 1e-6 && $x1 <= $a1 + 1e-6} {
                                set inside 1
                                lappend orients $orient
                            }
                        }
                    }
                    if {!$inside} {
                        set fits 0
                        break
                    }
                }
                if {$fits && ![overlaps $x0 [expr {$base_y + $row * $::row_height}] $x1 [expr {$base_y + ($row + $rows_needed) * $::row_height}]]} {
                    return [list $x0 [expr {$base_y + $row * $::row_height}] $orients]
                }
            }
        }
    }
    stop_flow "no room for a spare block near ($x, $y)"
}

proc spare_net {name} {
    return [odb::dbNet_create [block] $name]
}

# blocks
set handle [open $centres_file]
set centres [split [string trim [read $handle]] "\n"]
close $handle
set cluster 0
set spare_area 0.0
set report {}
foreach centre $centres {
    lassign $centre x y near_keep_off
    set prefix [format "spare_c%02d" $cluster]
    lassign [block_origin $x $y] x0 y0 orients

    # cells row by row, left to right
    set placed {}
    set row 0
    set cursor $x0
    foreach cell $cells {
        lassign $cell kind n master
        set width [microns [$master getWidth]]
        if {$cursor + $width > $x0 + $block_width + 1e-6} {
            incr row
            set cursor $x0
            if {$row >= $spare_block_rows} {
                stop_flow "$prefix does not fit its block"
            }
        }
        set inst [odb::dbInst_create [block] $master "${prefix}_${kind}_$n"]
        $inst setOrient [lindex $orients $row]
        $inst setLocation [dbu $cursor] [dbu [expr {$y0 + $row * $row_height}]]
        $inst setPlacementStatus LOCKED
        lappend placed [list $kind $inst]
        set cursor [expr {$cursor + $width}]
        set spare_area [expr {$spare_area + $width * $row_height}]
    }

    lappend obstacles [list $x0 $y0 [expr {$x0 + $block_width}] [expr {$y0 + $spare_block_rows * $row_height}]]

    # inputs on the low tie cells, spare_tie_loads each
    set ties [lmap entry $placed { expr {[lindex $entry 0] eq "tielo" ? [lindex $entry 1] : [continue]} }]
    set loads 0
    set tie 0
    set net ""
    foreach entry $placed {
        lassign $entry kind inst
        if {$kind in {tielo tiehi}} {
            continue
        }
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            if {$net eq "" || $loads == $spare_tie_loads} {
                if {$tie >= [llength $ties]} {
                    stop_flow "$prefix needs more than [llength $ties] tie cells"
                }
                set net [spare_net "${prefix}_tie_[incr tie]"]
                [[lindex $ties [expr {$tie - 1}]] findITerm L] connect $net
                set loads 0
            }
            $term connect $net
            incr loads
        }
    }
    foreach entry $placed {
        lassign $entry kind inst
        if {$kind ne "dff"} {
            $inst setDoNotTouch 1
        }
    }
    for {set n 1} {$n <= $tie} {incr n} {
        [[block] findNet "${prefix}_tie_$n"] setDoNotTouch 1
    }
    lappend report [format "%s  centre %7.2f %7.2f  block %7.2f %7.2f  %d cells, %d tie nets" \
        $prefix $x $y $x0 $y0 [llength $placed] $tie]
    incr cluster
}
global_connect

# share of the standard-cell area
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lappend report [format "%d clusters, %d spare cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $cluster [expr {$cluster * [llength $cells]}] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
file mkdir [file join $flow_dir reports]
set handle [open [file join $flow_dir reports spares.txt] w]
puts $handle [join $report "\n"]
close $handle
puts [lindex $report end]
