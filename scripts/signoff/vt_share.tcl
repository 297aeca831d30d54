#!/bin/sh
# Run from the shell, the script starts itself in the layout tool that ROUTER names. \
exec env SIGNOFF_ARGS="$*" ${ROUTER:?ROUTER must name the layout tool} -threads "${THREADS:-2}" -exit "$0"

# Share of SLVT cells among the standard cells

source [file join [file dirname [info script]] common.tcl]

set check vt_share
guarded $check {
    set options [parse_arguments {design lef top max}]
    set limit [number $options max]
    set block [load_design $options]

    # ASAP7 names the flavour in the last part of the cell name.
    set counts {R 0 L 0 SL 0 SRAM 0}
    set names {R RVT L LVT SL SLVT SRAM SRAM}
    set unknown {}
    foreach inst [$block getInsts] {
        if {![is_standard_cell $inst]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
            lappend unknown $master
            continue
        }
        dict incr counts $flavour
    }
    if {[llength $unknown] > 0} {
        set unknown [lsort -unique $unknown]
        error "[llength $unknown] cell types of no known flavour, among them [lindex $unknown 0]"
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {$total == 0} {
        error "no standard cells"
    }

    dict for {flavour count} $counts {
        puts [format "%-5s %7d  %5.2f%%" [dict get $names $flavour] $count [expr {100.0 * $count / $total}]]
    }
    puts [format "%-5s %7d" total $total]

    set share [expr {100.0 * [dict get $counts SL] / $total}]
    verdict $check [expr {$share <= $limit}] \
        [format "SLVT %.2f%% of %d cells (%d), limit %.1f%%" $share $total [dict get $counts SL] $limit]
}
