# Placed design against the floorplan and scan targets of the flow's settings.

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

set results {}
proc record {name failures} {
    global results
    if {[llength $failures] == 0} {
        lappend results [list PASS $name ""]
    } else {
        lappend results [list FAIL $name [lrange $failures 0 4]]
    }
}

# A check that stops with an error fails.
proc check {name body} {
    if {[catch {uplevel 1 $body} failures]} {
        set failures [list "could not run: $failures"]
    }
    record $name $failures
}

# A script named by CHECK_FLOORPLAN_EDIT may change the design before the checks.
read_db [file join $env(FLOW_DIR) 07_repair.odb]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {[info exists env(CHECK_FLOORPLAN_EDIT)] && $env(CHECK_FLOORPLAN_EDIT) ne ""} {
    source $env(CHECK_FLOORPLAN_EDIT)
}

set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::units}]
}

# Spare cells are placed cells, so they count in the utilization and keep
# the macro keep-outs, but they stay out of every scan check.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

set macros {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        lappend cells $inst
        if {[is_spare $inst]} {
            lappend spares $inst
        }
    }
}

# outline and utilization
check "outline 3:2" {
    set ratio [expr {double([$core dx]) / [$core dy]}]
    set die_ratio [expr {double([$die dx]) / [$die dy]}]
    set failures {}
    foreach {what value} [list core $ratio die $die_ratio] {
        if {abs($value - 1.5) > 0.005} {
            lappend failures [format "%s is %.4f:1" $what $value]
        }
    }
    set failures
}

set revision [expr {[info exists env(REV)] ? $env(REV) : "base"}]
set target [dict get $utilization_target $revision]
check "utilization [format %.0f%% $target] ($revision)" {
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [expr {$free + [um [$box dx]] * [um [$box dy]]}]
    }
    set used 0.0
    set spare_area 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set area [expr {[um [$box dx]] * [um [$box dy]]}]
        set used [expr {$used + $area}]
        if {[is_spare $inst]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
    set percent [expr {100.0 * $used / $free}]
    puts [format "utilization %.1f%%: %.0f um2 of cells in %.0f um2 of rows, %.0f um2 of them spares (logic alone %.1f%%)" \
        $percent $used $free $spare_area [expr {100.0 * ($used - $spare_area) / $free}]]
    if {abs($percent - $target) > $utilization_tolerance} {
        list [format "%.1f%% is not %.1f%% +- %.1f" $percent $target $utilization_tolerance]
    }
}

# macros
check "macro orientation R0 or MY" {
    set failures {}
    foreach inst $macros {
        if {[$inst getOrient] ni {R0 MY}} {
            lappend failures "[$inst getName] is [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend failures "[$inst getName] is [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "[$inst getName] leaves the core"
        }
    }
    if {[llength $macros] != 22} {
        lappend failures "[llength $macros] macros, not 22"
    }
    set failures
}

check "macro keep-outs" {
    set failures {}
    set halo_dx [expr {round($halo_x * $units) - 1}]
    set halo_dy [expr {round($halo_y * $units) - 1}]
    set zones {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_dx}] [expr {[$box yMin] - $halo_dy}] \
            [expr {[$box xMax] + $halo_dx}] [expr {[$box yMax] + $halo_dy}]]
    }
    foreach zone $zones {
        lassign $zone name x1 y1 x2 y2
        foreach inst $cells {
            set box [$inst getBBox]
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend failures "[$inst getName] inside the keep-out of $name"
            }
        }
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend failures "row [$row getName] inside the keep-out of $name"
            }
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend failures "[$first getName] overlaps [$second getName]"
            }
        }
    }
    set failures
}

# pins
proc pin_side {term} {
    global die
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        return none
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc pin_center {term} {
    set box [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

check "pin sides" {
    set failures {}
    set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set corner [expr {round(10 * $units)}]
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set side [pin_side $term]
        lassign [pin_center $term] x y
        switch -glob $name {
            det_* { set wanted west; set place [expr {$y < $half_y}]; set where "lower half" }
            grd_* { set wanted north; set place [expr {$x < $half_x}]; set where "west half" }
            apb_* - pclk - presetn { set wanted north; set place [expr {$x > $half_x}]; set where "east half" }
            core_clk - core_rst_n { set wanted west; set place [expr {$y - [$die yMin] < $corner}]; set where "south-west corner" }
            scan_* { set wanted south; set place 1; set where "" }
            default { set wanted "a side of the pin table"; set place 0; set where "" }
        }
        if {$side ne $wanted || !$place} {
            lappend failures "$name is on the $side edge at [format {%.1f %.1f} [um $x] [um $y]], not $wanted $where"
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getRoutingLevel]
                if {$layer > 7} {
                    lappend failures "$name has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set failures
}

# scan chains
proc clock_of {inst} {
    set term [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set term [$driver findITerm CLK]
        if {$term eq "NULL"} {
            set term [$driver findITerm A]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The flop or port that drives a net, through buffers and inverters.
proc source_of {net} {
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName]]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        if {[[$driver getMaster] isSequential]} {
            return [list flop $driver]
        }
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1} {
            return [list logic $driver]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list none ""]
}

check "scan chains: $scan_chains, one clock each" {
    set failures {}
    set flops {}
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
            dict set flops [$inst getName] 0
        }
    }
    set seen 0
    for {set index 0} {$index < $scan_chains} {incr index} {
        set port [$block findBTerm "scan_out\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend failures "scan_out\[$index\] is not connected"
            continue
        }
        lassign [source_of [$port getNet]] kind object
        set clocks {}
        set length 0
        while {$kind eq "flop"} {
            if {[is_spare $object]} {
                lappend failures "chain $index passes the spare [$object getName]"
                break
            }
            if {![string match SDFH* [[$object getMaster] getName]]} {
                lappend failures "chain $index passes [$object getName], which is no scan flop"
                break
            }
            if {[dict get $flops [$object getName]]} {
                lappend failures "chain $index meets [$object getName] a second time"
                break
            }
            dict set flops [$object getName] 1
            dict set clocks [clock_of $object] 1
            incr length
            lassign [source_of [[$object findITerm SI] getNet]] kind object
        }
        if {$kind ne "port" || $object ne "scan_in\[$index\]"} {
            set start [expr {$kind in {flop logic} ? [$object getName] : $object}]
            lappend failures "chain $index starts at $kind $start, not scan_in\[$index\]"
        }
        if {[dict size $clocks] != 1} {
            lappend failures "chain $index holds flops of [join [dict keys $clocks] { and }]"
        }
        puts [format "chain %2d: %5d flops on %s" $index $length [join [dict keys $clocks] ,]]
        incr seen $length
    }
    dict for {name used} $flops {
        if {!$used} {
            lappend failures "$name is in no chain"
        }
    }
    if {$seen == 0} {
        lappend failures "no scan flops"
    }
    set failures
}

check "scan enable on every scan flop" {
    set failures {}
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
            lassign [source_of [[$inst findITerm SE] getNet]] kind object
            if {$kind ne "port" || $object ne "scan_en"} {
                lappend failures "[$inst getName]/SE comes from $kind $object"
            }
        }
    }
    set failures
}

# spare cells
# Every spare is a cell of the planned mix, fixed, with its outputs open and
# its inputs on a tie cell of its own cluster. The gates are dont_touch and
# the flop is left free, because a dont_touch flop stops the tree builder.
proc spare_function {kind master} {
    if {$kind eq "dff"} {
        return [string match DFF* $master]
    }
    return [string match "[string toupper $kind]x*" $master]
}

check "spare cells: planned mix, fixed, outputs open, inputs tied" {
    set failures {}
    set planned {}
    foreach {kind master count} $spare_mix {
        dict set planned $kind $count
    }
    set found {}
    foreach inst $spares {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^spare_(c[0-9]{2,})_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind]} {
            lappend failures "$name does not follow spare_<cluster>_<kind>_<n>"
            continue
        }
        dict incr found "$cluster $kind"
        if {![dict exists $planned $kind]} {
            lappend failures "$name: $kind is not in spare_mix"
        } elseif {![spare_function $kind $master]} {
            lappend failures "$name is a $master, not a $kind"
        }
        if {[string match SDF* $master]} {
            lappend failures "$name is a scan flop"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend failures "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$kind eq "dff" && [$inst isDoNotTouch]} {
            lappend failures "$name is dont_touch"
        } elseif {$kind ne "dff" && ![$inst isDoNotTouch]} {
            lappend failures "$name is not dont_touch"
        }
        set tie [expr {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            set pin [[$term getMTerm] getName]
            if {[$term isOutputSignal]} {
                if {$net eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    if {$load ne $term && (!$tie || ![is_spare [$load getInst]])} {
                        lappend failures "$name/$pin drives [[$load getInst] getName]"
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    lappend failures "$name/$pin drives a port"
                }
            } elseif {[$term isInputSignal]} {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                }
                if {$driver eq "" || ![string match spare_${cluster}_* [$driver getName]] || \
                        [[$driver getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
                    set source [expr {$driver eq "" ? "nothing" : [$driver getName]}]
                    lappend failures "$name/$pin is driven by $source, not a tie cell of $cluster"
                }
            }
        }
    }

    # every cluster holds the whole mix
    set clusters [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]]
    foreach cluster $clusters {
        dict for {kind count} $planned {
            set held [expr {[dict exists $found "$cluster $kind"] ? [dict get $found "$cluster $kind"] : 0}]
            if {$held != $count} {
                lappend failures "$cluster holds $held $kind, spare_mix plans $count"
            }
        }
    }
    if {[llength $spare_mix] > 0 && [llength $spares] == 0} {
        lappend failures "no spare cells, though spare_mix plans them"
    }
    puts [format "spares: %d cells in %d clusters" [llength $spares] [llength $clusters]]
    foreach failure [lrange $failures 0 49] {
        puts "spare fault: $failure"
    }
    if {[llength $failures] > 50} {
        puts "spare fault: [expr {[llength $failures] - 50}] more"
    }
    set failures
}

# routing layers
check "signals on [join $signal_layers -], supply alone above M7" {
    set failures {}
    set tech [ord::get_db_tech]
    foreach {setting layers} [list signal $signal_layers clock $clock_layers] {
        foreach name $layers {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 7} {
                lappend failures "$setting layer $name is outside M1-M7"
            }
        }
    }
    set lowest [$block getMinRoutingLayer]
    set highest [$block getMaxRoutingLayer]
    if {$highest < 1 || $highest > 7 || $lowest < 1 || $lowest > $highest} {
        lappend failures "the design routes signals on levels $lowest to $highest"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getSWires]] > 0} {
            lappend failures "signal net [$net getName] has special wires"
        }
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] > 7} {
                lappend failures "signal net [$net getName] is routed on [[$guide getLayer] getName]"
            }
        }
    }
    foreach net {VDD VSS} {
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            lappend failures "no net $net"
            continue
        }
        set top_pins 0
        foreach term [$supply getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M9"} {
                        incr top_pins
                    }
                }
            }
        }
        if {$top_pins == 0} {
            lappend failures "$net has no pins on M9"
        }
    }
    set failures
}

# summary
set failed 0
puts ""
foreach result $results {
    lassign $result verdict name failures
    puts [format "%-4s %s" $verdict $name]
    foreach failure $failures {
        puts "       $failure"
    }
    if {$verdict ne "PASS"} {
        incr failed
    }
}
if {[llength $results] == 0 || $failed > 0} {
    puts "check_floorplan: $failed of [llength $results] checks failed"
    exit 1
}
puts "check_floorplan: all [llength $results] checks passed"
