# Congestion map of a global route as a PNG.

proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc write_png {file width height rows} {
    set raw ""
    foreach row $rows {
        append raw [binary format c 0] $row
    }
    set handle [open $file wb]
    puts -nonewline $handle [binary format c8 {137 80 78 71 13 10 26 10}]
    puts -nonewline $handle [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
    puts -nonewline $handle [png_chunk IDAT [zlib compress $raw 9]]
    puts -nonewline $handle [png_chunk IEND ""]
    close $handle
}

# Overflow of each report entry, summed by tile: {tile_x,tile_y overflow}.
proc read_overflow {report tile} {
    set sums {}
    set overflow 0
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            set overflow [expr {$usage - $capacity}]
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            set key "[expr {int(($x1 + $x2) / 2 / $tile)}],[expr {int(($y1 + $y2) / 2 / $tile)}]"
            dict incr sums $key $overflow
        }
    }
    close $handle
    return $sums
}

proc draw_congestion {report file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set scale 2.0
    set tile 4.0
    set die [$block getDieArea]
    set width [expr {int(ceil([$die dx] / double($units) * $scale))}]
    set height [expr {int(ceil([$die dy] / double($units) * $scale))}]
    set core [$block getCoreArea]

    # base layers, one byte a pixel: 0 outside, 1 core, 2 cell, 3 macro, 4 pin edge
    set blank [string repeat [binary format c 0] $width]
    set layer [lrepeat $height $blank]
    set paint [list apply {{layer width height scale units value x1 y1 x2 y2} {
        set px1 [expr {max(0, int($x1 / double($units) * $scale))}]
        set px2 [expr {min($width - 1, int(($x2 - 1) / double($units) * $scale))}]
        set py1 [expr {max(0, int($y1 / double($units) * $scale))}]
        set py2 [expr {min($height - 1, int(($y2 - 1) / double($units) * $scale))}]
        if {$px2 < $px1} {
            return $layer
        }
        set run [string repeat [binary format c $value] [expr {$px2 - $px1 + 1}]]
        for {set y $py1} {$y <= $py2} {incr y} {
            set row [expr {$height - 1 - $y}]
            lset layer $row [string replace [lindex $layer $row] $px1 $px2 $run]
        }
        return $layer
    }}]
    set layer [{*}$paint $layer $width $height $scale $units 1 [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set layer [{*}$paint $layer $width $height $scale $units 3 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] - $units / 2 : [$box xMin]}]
            set layer [{*}$paint $layer $width $height $scale $units 4 $edge [$box yMin] [expr {$edge + $units / 2}] [$box yMax]]
        } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
            set layer [{*}$paint $layer $width $height $scale $units 2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # overflow by tile
    set sums [read_overflow $report $tile]
    set worst 1
    dict for {key value} $sums {
        set worst [expr {max($worst, $value)}]
    }
    set heat [lrepeat $height {}]
    # Macros are grey with their pin edge in yellow, cells green, and the
    # overflow of each tile runs from yellow to red.
    set colours {{0 0 0} {28 28 32} {40 110 50} {110 110 125} {230 210 40}}
    set rows {}
    for {set row 0} {$row < $height} {incr row} {
        binary scan [lindex $layer $row] cu* codes
        set y [expr {($height - 1 - $row) / $scale}]
        set tile_y [expr {int($y / $tile)}]
        set pixels {}
        set x 0
        foreach code $codes {
            lassign [lindex $colours $code] red green blue
            set key "[expr {int($x / $scale / $tile)}],$tile_y"
            if {[dict exists $sums $key]} {
                set level [expr {min(1.0, 0.25 + 0.75 * [dict get $sums $key] / double($worst))}]
                set red [expr {int(0.3 * $red + 0.7 * 255)}]
                set green [expr {int(0.3 * $green + 0.7 * 230 * (1.0 - $level))}]
                set blue [expr {int(0.3 * $blue)}]
            }
            lappend pixels $red $green $blue
            incr x
        }
        lappend rows [binary format c* $pixels]
    }
    write_png $file $width $height $rows
    return $sums
}
