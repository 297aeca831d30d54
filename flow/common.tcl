# Procedures for every stage: libraries, stage databases and checks that stop the flow.

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $env(FLOW_DIR)
set_thread_count $env(THREADS)

proc read_libraries {} {
    foreach lib $::env(LIB_SS) {
        read_liberty $lib
    }
    set_dont_use $::dont_use
}

# SS times setup and FF hold. The fakerams have one view, which serves both.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::env(LIB_SS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LIB_FF) {
        read_liberty -corner fast $lib
    }
    set_dont_use $::dont_use
}

proc read_layouts {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
        read_lef $lef
    }
}

# A constraint that names nothing, or an exception left with nothing to do,
# stops the flow.
proc read_constraints {file} {
    tee -variable text -quiet [list read_sdc $file]
    puts -nonewline $text
    foreach line [split $text "\n"] {
        if {[regexp {not found|does nothing} $line]} {
            stop_flow "[file tail $file]: $line"
        }
    }
}

# Open the database of an earlier stage with its timing views and constraints.
# Behind the clock tree the constraints are read with clock_tree_built set, so
# that the port budgets count from the mean clock arrival, and the clocks are
# propagated.
proc open_stage {name {corners single}} {
    if {$corners eq "both"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db [file join $::flow_dir $name.odb]
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_wire_rc -clock -layer $::clock_estimate_layer
        estimate_parasitics -placement
    }
    read_constraints $::env(SDC_FUNC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Steps that only the router offers are kept with the tools, as hooks that a
# stage sources by name.
proc run_hook {name} {
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {![file exists $file]} {
        stop_flow "no hook $name in $::env(FLOW_HOOKS)"
    }
    uplevel #0 [list source $file]
}

proc save_stage {name} {
    write_db [file join $::flow_dir $name.odb]
}

proc stop_flow {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Macros are found by master and by a piece of their instance name, so a
# renamed level of hierarchy above them changes nothing here.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stop_flow "$master $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc set_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc report_to {file command} {
    set path [file join $::flow_dir reports $file]
    file mkdir [file dirname $path]
    tee -file $path -quiet $command
}

# Every supply pin on its net, and each supply net one connected grid.
proc check_supplies {} {
    global_connect
    foreach inst [[block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
                stop_flow "[$inst getName]/[[$term getMTerm] getName] has no supply"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} result]} {
            stop_flow "$net grid: $result"
        }
    }
}

# Failing endpoints grouped by the registers at both ends, with bit indexes
# folded, worst first.
proc report_failing_registers {count} {
    set groups {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
        set ends {}
        foreach pin [list [$path startpoint] [$path endpoint]] {
            set name [get_full_name $pin]
            regsub {/[A-Z]+$} $name {} name
            regsub {\$_.*$} $name {} name
            regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
            lappend ends $name
        }
        set key [join $ends " -> "]
        set slack [expr {[$path slack] * 1e12}]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] paths worst
            dict set groups $key [list [incr paths] [expr {min($worst, $slack)}]]
        } else {
            dict set groups $key [list 1 $slack]
        }
    }
    set rows {}
    dict for {key value} $groups {
        lappend rows [list [lindex $value 1] [lindex $value 0] $key]
    }
    puts [format "%9s %6s  %s" "worst ps" "ends" "from -> to"]
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        puts [format "%9.1f %6d  %s" {*}$row]
    }
    puts "[llength $rows] groups"
}

# Standard cells by threshold flavour, taps left out.
proc report_flavours {} {
    set counts {LVT 0 SLVT 0 other 0}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
            continue
        }
        switch -glob [$master getName] {
            *_ASAP7_75t_L { dict incr counts LVT }
            *_ASAP7_75t_SL { dict incr counts SLVT }
            default { dict incr counts other }
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    dict for {flavour count} $counts {
        puts [format "%-6s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    puts [format "%-6s %7d" total $total]
}
