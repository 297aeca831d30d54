# Hold ends that a repair stage faces on one stage database, before any repair, and the clock arrivals behind them

set clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {HOLD_STAGE HOLD_PRICING HOLD_ESTIMATE HOLD_MARGIN HOLD_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        stop_flow "hold_estimate: $name not set"
    }
}
set pricing $env(HOLD_PRICING)
set estimate $env(HOLD_ESTIMATE)
if {$pricing ni {platform fitted} || $estimate ni {placement global_routing spef}} {
    stop_flow "hold_estimate: pricing $pricing or estimate $estimate unknown"
}
set stage_db [file join $flow_dir $env(HOLD_STAGE).odb]
if {![file exists $stage_db]} {
    stop_flow "hold_estimate: no database $stage_db"
}
if {$estimate eq "spef" && ![file exists $env(HOLD_SPEF)]} {
    stop_flow "hold_estimate: no parasitics $env(HOLD_SPEF)"
}

# Release 1.1 priced wires with the platform's values and clock nets on M5,
# release 1.2 with the fitted values of flow/fitted_rc.tcl.
read_corner_libraries
read_db $stage_db
if {$pricing eq "platform"} {
    price_wires platform
    set_wire_rc -clock -layer M5
} else {
    price_wires placement
}
estimate_parasitics -placement
read_constraints $env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layers

# The global route is that of the stage behind the tree; nothing is written back.
switch $estimate {
    global_routing {
        if {$pricing eq "fitted"} {
            price_wires global_routing
        }
        set_global_routing_layer_adjustment [join $signal_layers -] $final_route_adjustment
        if {$env(REV) eq "bins"} {
            set_global_routing_layer_adjustment M6 0.1
        }
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    spef {
        read_spef $env(HOLD_SPEF)
    }
}

proc end_kind {pin} {
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
        return "fakeram input"
    }
    set port [get_property $pin lib_pin_name]
    switch -glob -- [$master getName] {
        SDF* - DFF* {
            return [expr {$port eq "SI" ? "scan input (SI)" : "register $port"}]
        }
        ICG* { return "clock gate $port" }
    }
    return "other"
}

# Clock arrival at FF, midway between early and late.
proc mid_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stop_flow "hold_estimate: no core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set report {}
proc note {text} {
    lappend ::report $text
}

# ends under the margin at FF
set margin $env(HOLD_MARGIN)
note "stage $env(HOLD_STAGE) of $flow_dir, pricing $pricing, estimate $estimate, margin $margin ps"
note "worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
set count {}
set deficit {}
set capture {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    set kind [end_kind [$path pin]]
    if {[[get_property $path startpoint] is_top_level_port]} {
        append kind ", from a port"
    }
    if {![dict exists $count $kind]} {
        dict set count $kind 0
        dict set deficit $kind 0.0
        dict set capture $kind 0.0
    }
    dict incr count $kind
    dict set deficit $kind [expr {[dict get $deficit $kind] + $margin - [$path slack] * 1e12}]
    dict set capture $kind [expr {[dict get $capture $kind] + [$path target_clk_delay] * 1e12}]
}
note [format "%-34s %6s %12s %14s" end ends "deficit ps" "capture clock"]
set total 0
foreach kind [lsort [dict keys $count]] {
    set number [dict get $count $kind]
    incr total $number
    note [format "%-34s %6d %12.1f %14.1f" $kind $number [dict get $deficit $kind] \
        [expr {[dict get $capture $kind] / $number}]]
}
note "ends under the margin: $total"

# core_clk at the fakerams and at the registers
set mean {}
foreach group {fakeram register} {
    set times {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
        set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        if {$macro == ($group eq "fakeram")} {
            lappend times [mid_arrival $pin]
        }
    }
    if {![llength $times]} {
        stop_flow "hold_estimate: no $group clock pins"
    }
    set times [lsort -real $times]
    dict set mean $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "core_clk at the %s pins, FF: %d pins, %.1f to %.1f ps, mean %.1f ps" $group [llength $times] \
        [lindex $times 0] [lindex $times end] [dict get $mean $group]]
}
note [format "fakerams ahead of the registers at FF: %.1f ps" \
    [expr {[dict get $mean register] - [dict get $mean fakeram]}]]
set root [get_pins -quiet sram_clock_root/Y]
if {[llength $root]} {
    note [format "SRAM branch from sram_clock_root to the fakerams at FF: %.1f ps" \
        [expr {[dict get $mean fakeram] - [mid_arrival $root]}]]
}

set handle [open $env(HOLD_REPORT) w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
