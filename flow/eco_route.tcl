# Routing of a metal-only ECO: the changed nets are routed in a session of
# their own, in which every other net is held as special wiring.

source [file join [file dirname [info script]] common.tcl]
file mkdir [file join $flow_dir reports]

# The router may move the wires of neighbouring nets, clock trunk included,
# whatever their wire type, when it routes on a routed design. Here it sees
# them as special wiring, which it never changes. The session starts from the
# DEF into which its routing is spliced back.
read_layouts
read_def $env(ECO_DEF)

# changed nets
if {![file exists $env(ECO_NETS)]} {
    stop_flow "no list of changed nets $env(ECO_NETS)"
}
set changed {}
set handle [open $env(ECO_NETS)]
foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        stop_flow "changed net $name is not in $env(ECO_DEF)"
    }
    if {[$net isSpecial]} {
        stop_flow "changed net $name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
        stop_flow "changed net $name still has wiring in $env(ECO_DEF)"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        stop_flow "changed net $name has fewer than two pins"
    }
    dict set changed [$net getName] $net
}
close $handle
if {[dict size $changed] == 0} {
    stop_flow "$env(ECO_NETS) names no net"
}
puts "changed nets: [dict size $changed]"

# layers
# ECO_LAYERS (for example M2-M5) keeps the changed nets within a range of
# layers, so that the masks above it stay as they are.
proc routing_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        stop_flow "$name is not a routing layer"
    }
    return [$layer getRoutingLevel]
}

proc clip_layers {range low high} {
    set first [expr {max([routing_level [lindex $range 0]], [routing_level $low])}]
    set last [expr {min([routing_level [lindex $range end]], [routing_level $high])}]
    if {$first >= $last} {
        return {}
    }
    set tech [ord::get_db_tech]
    return [list [[$tech findRoutingLayer $first] getName] [[$tech findRoutingLayer $last] getName]]
}

set eco_layers $signal_layers
set eco_clock_layers $clock_layers
if {[info exists env(ECO_LAYERS)] && $env(ECO_LAYERS) ne ""} {
    if {![regexp {^(\w+)-(\w+)$} $env(ECO_LAYERS) -> low high]} {
        stop_flow "ECO_LAYERS $env(ECO_LAYERS) is not a range such as M2-M5"
    }
    set eco_layers [clip_layers $signal_layers $low $high]
    if {$eco_layers eq {}} {
        stop_flow "ECO_LAYERS $env(ECO_LAYERS) leaves fewer than two of the signal layers [join $signal_layers -]"
    }
    set eco_clock_layers [clip_layers $clock_layers $low $high]
    if {$eco_clock_layers eq {}} {
        dict for {name net} $changed {
            if {[$net getSigType] eq "CLOCK"} {
                stop_flow "ECO_LAYERS $env(ECO_LAYERS) leaves the clock net $name fewer than two clock layers"
            }
        }
        set eco_clock_layers $eco_layers
    }
}
puts "changed nets routed on [join $eco_layers -], clock nets on [join $eco_clock_layers -]"

# The held wiring is copied without colours, so a kit with coloured layers
# is refused.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getNumMasks] > 1} {
        stop_flow "[$layer getName] has [$layer getNumMasks] masks, whose colours the held wiring would lose"
    }
}

# other nets held as special wiring
# Each shape of the decoded wire is copied as it is drawn: widths of
# non-default rules and tapers, wire ends, patches and vias.
set start [clock milliseconds]
set held 0
set held_shapes 0
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    $net setSpecial
    foreach term [$net getITerms] {
        $term setSpecial
    }
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net FIXED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
}
puts [format "held %d nets with %d shapes as special wiring in %.1f s" \
    $held $held_shapes [expr {([clock milliseconds] - $start) / 1000.0}]]

# Held nets with wiring within margin um of the first violations of the
# report. Where held wiring leaves a changed net no way into its pins, a
# further try can free these nets by removing their wiring in the DEF and
# listing them with the changed nets.
proc held_nets_near {report margin} {
    if {![file exists $report]} {
        return "none found, no report $report"
    }
    set handle [open $report]
    set pattern {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)}
    set matches [lrange [regexp -all -inline $pattern [read $handle]] 0 [expr {20 * 5 - 1}]]
    close $handle
    set reach [dbu $margin]
    set windows {}
    foreach {match x1 y1 x2 y2} $matches {
        lappend windows [list [expr {[dbu $x1] - $reach}] [expr {[dbu $y1] - $reach}] \
            [expr {[dbu $x2] + $reach}] [expr {[dbu $y2] + $reach}]]
    }
    set found {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                foreach window $windows {
                    lassign $window left bottom right top
                    if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
                        dict set found [$net getName] 1
                    }
                }
            }
        }
    }
    return [lsort [dict keys $found]]
}

# routing of the changed nets
# Congestion is allowed in the global route, since the detailed route that
# follows, against every held shape, judges the result. Where held wiring
# leaves a changed net no way into its pins, the held nets at the violations
# are freed and routed with it, up to eco_free_rounds times. They count as
# rerouted nets, and their list goes to the splice.
set cells [llength [[block] getInsts]]
set_routing_layers -signal [join $eco_layers -] -clock [join $eco_clock_layers -]
set_global_routing_layer_adjustment [join $eco_layers -] $final_route_adjustment
set freed {}
set eco_free_rounds 3
for {set round 0} {1} {incr round} {
    global_route -allow_congestion
    run_hook eco_detailed_route
    set violations [detailed_route_num_drvs]
    puts "router violations: $violations"
    if {$violations == 0} {
        break
    }
    set near [held_nets_near [file join $flow_dir reports eco_route_drc.rpt] 0.1]
    puts "held nets near the violations: $near"
    if {$round >= $eco_free_rounds || [llength $near] == 0 || [string match "none found*" $near]} {
        stop_flow "$violations router violations, see reports/eco_route_drc.rpt"
    }
    set freed_now 0
    foreach name $near {
        set net [[block] findNet $name]
        if {[$net getSigType] in {POWER GROUND CLOCK} || [string match clock_trunk* $name]} {
            continue
        }
        incr freed_now
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        foreach term [$net getITerms] {
            $term clearSpecial
        }
        dict set changed $name $net
        lappend freed $name
    }
    puts "round [expr {$round + 1}]: freed $freed_now of the [llength $near] held nets there, clock nets kept"
}
set handle [open $env(ECO_FREED) w]
puts -nonewline $handle [join $freed "\n"]
close $handle

# checks of the routed nets
if {[llength [[block] getInsts]] != $cells} {
    stop_flow "routing changed the cell count from $cells to [llength [[block] getInsts]]"
}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        stop_flow "changed net $name is not routed"
    }
}

write_def $env(ECO_ROUTED_DEF)
