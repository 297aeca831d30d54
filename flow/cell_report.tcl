# Cells of the routed design by unit and by kind. Synthesis flattens the
# design, so a cell of logic counts for the unit of the nearest register that
# it feeds, and a cell that feeds none for the unit of the macro or port.

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db [file join $flow_dir $env(REPORT_STAGE).odb]

proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[llength $parts] < 2} {
        return ""
    }
    if {[lindex $parts 0] eq "u_dec" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- $master {
        TAPCELL* - FILLER* - DECAP* { return physical }
    }
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[[$inst getMaster] getType] eq "ENDCAP"} {
        return physical
    }
    switch -glob -- $master {
        SDF* - DFF* { return register }
    }
    switch -glob -- $name {
        clock_trunk_* - sram_clock_root - sram_delay_* - clkbuf_* - clone_* { return "clock tree" }
        hold* { return "hold cells" }
    }
    if {[string match ICG* $master]} {
        return "clock gates"
    }
    if {[string match HB* $master]} {
        return "hold cells"
    }
    foreach prefix {rebuffer load_slew input output split remap repair_ wire max_ gate_clone sizeup buffer} {
        if {[string match $prefix* $name]} {
            return "repair buffers"
        }
    }
    return logic
}

# units of registers, macros and clock gates by name
set unit {}
set kinds {}
set frontier {}
foreach inst [[block] getInsts] {
    set kind [kind_of $inst]
    dict set kinds $inst $kind
    if {$kind in {register macro "clock gates"}} {
        set owner [unit_of [$inst getName]]
        if {$owner ne ""} {
            dict set unit $inst $owner
            lappend frontier $inst
        }
    }
}

# logic and buffers, by the nearest unit that they feed
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        set owner [dict get $unit $inst]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$term getNet] getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                if {[dict exists $unit $source] || [dict get $kinds $source] in {register macro physical}} {
                    continue
                }
                dict set unit $source $owner
                lappend next $source
            }
        }
    }
    set frontier $next
}

set table {}
set order {logic register "clock gates" "clock tree" "hold cells" "repair buffers"}
foreach inst [[block] getInsts] {
    set kind [dict get $kinds $inst]
    if {$kind in {physical macro}} {
        continue
    }
    set owner [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "ports"}]
    dict incr table "$owner|$kind"
    dict incr table "total|$kind"
}

set units [lsort -unique [lmap key [dict keys $table] {lindex [split $key |] 0}]]
set units [concat [lsearch -all -inline -not -exact $units total] total]
puts [format "%-22s %8s %9s %7s %7s %7s %8s %8s" unit logic registers gates "clock" hold repair total]
foreach owner $units {
    set row {}
    set sum 0
    foreach kind $order {
        set count [expr {[dict exists $table "$owner|$kind"] ? [dict get $table "$owner|$kind"] : 0}]
        lappend row $count
        incr sum $count
    }
    puts [format "%-22s %8d %9d %7d %7d %7d %8d %8d" $owner {*}$row $sum]
}
