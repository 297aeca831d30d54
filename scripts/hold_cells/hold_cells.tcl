#!/bin/sh
# Run from the shell, the script starts itself in the layout tool that ROUTER names. \
exec env SIGNOFF_ARGS="$*" ${ROUTER:?ROUTER must name the layout tool} -threads "${THREADS:-2}" -exit "$0"

# Hold cells of one stage database, a line each, with the ends that they sit between

source [file join [file dirname [info script]] .. signoff common.tcl]

set check hold_cells
set allowed {design lef out}

# A hold cell is one that hold repair named or an HB delay cell, as
# flow/cell_report.tcl counts them. Spare cells are not.
proc is_hold {inst} {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        return 0
    }
    expr {[string match hold* $name] || [string match HB*xp67_* [[$inst getMaster] getName]]}
}

# Buffers and delay cells pass a signal on unchanged, so the walks go through them.
proc passes {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match HB* $master]}
}

proc signal_term {inst output} {
    foreach term [$inst getITerms] {
        if {($output && [$term isOutputSignal]) || (!$output && [$term isInputSignal])} {
            return $term
        }
    }
    return ""
}

proc sink_kind {term} {
    set master [[$term getInst] getMaster]
    set pin [[$term getMTerm] getName]
    if {[$master isBlock]} {
        return "fakeram/$pin"
    }
    switch -glob -- [$master getName] {
        SDF* - DFF* { return "register/$pin" }
        ICG* { return "clock_gate/$pin" }
    }
    return "logic"
}

# every first pin past buffers and delay cells that the output reaches
proc sinks {inst} {
    set found {}
    set seen {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set out [signal_term $current 1]
        if {$out eq "" || [$out getNet] eq "NULL"} {
            continue
        }
        set net [$out getNet]
        foreach bterm [$net getBTerms] {
            dict set found "output_port [$bterm getName]" 1
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set next [$term getInst]
            if {![passes $next]} {
                dict set found "[sink_kind $term] [$next getName]" 1
            } elseif {![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
    }
    return [dict keys $found]
}

# the first driver behind buffers and delay cells
proc source_of {inst} {
    set current $inst
    for {set depth 0} {$depth < 200} {incr depth} {
        set in [signal_term $current 0]
        if {$in eq "" || [$in getNet] eq "NULL"} {
            return "none -"
        }
        set net [$in getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "input_port [$bterm getName]"
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return "none -"
        }
        set previous [$driver getInst]
        if {![passes $previous]} {
            set master [$previous getMaster]
            if {[$master isBlock]} {
                return "fakeram [$previous getName]"
            }
            switch -glob -- [$master getName] {
                SDF* - DFF* { return "register [$previous getName]" }
            }
            return "logic [$previous getName]"
        }
        set current $previous
    }
    return "none -"
}

guarded $check {
    set options [parse_arguments $allowed]
    set table [required $options out]
    set block [load_design $options]
    set design [required $options design]
    set dbu [$block getDbUnitsPerMicron]

    set lines [list [join {name master area_um2 source_kind source sink_count sink_kinds first_sink} \t]]
    set total 0
    foreach inst [$block getInsts] {
        incr total
        if {![is_hold $inst]} {
            continue
        }
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lassign [source_of $inst] source_kind source
        set found [sinks $inst]
        set kinds [lsort -unique [lmap sink $found {lindex $sink 0}]]
        lappend lines [join [list [$inst getName] [$master getName] [format %.6f $area] $source_kind $source \
            [llength $found] [join $kinds ,] [lindex [lsort $found] 0]] \t]
    }

    file mkdir [file dirname $table]
    set out [open $table.new w]
    puts $out [join $lines \n]
    close $out
    file rename -force $table.new $table
    puts "hold_cells: [expr {[llength $lines] - 1}] of $total instances in $design"
}
