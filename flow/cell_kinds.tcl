# Kind and unit of each cell of a layout, for the cell and power reports.
# Synthesis flattens the design, so a cell of logic counts for the unit of the
# nearest register that it feeds, and a cell that feeds none for the unit of
# the macro or port.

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
    if {[string match spare_* $name]} {
        return spare
    }
    switch -glob -- $master {
        SDF* - DFF* { return register }
    }
    switch -glob -- $name {
        clock_tap_gate_* { return "clock gates" }
        clock_trunk_* - clock_tap_* - sram_clock_root - sram_clock_feed_* - sram_delay_* - clkbuf_* - clone_* { return "clock tree" }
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

# kind of every cell, keyed by instance
proc cell_kinds {} {
    set kinds {}
    foreach inst [[block] getInsts] {
        dict set kinds $inst [kind_of $inst]
    }
    return $kinds
}

# Unit of every cell that has one, keyed by instance. Registers, macros and
# clock gates take theirs by name, and the rest by the nearest of them that
# they feed.
proc cell_units {kinds} {
    set unit {}
    set frontier {}
    foreach inst [[block] getInsts] {
        if {[dict get $kinds $inst] in {register macro "clock gates"}} {
            set owner [unit_of [$inst getName]]
            if {$owner ne ""} {
                dict set unit $inst $owner
                lappend frontier $inst
            }
        }
    }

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
                    if {[dict exists $unit $source] || [dict get $kinds $source] in {register macro physical spare}} {
                        continue
                    }
                    dict set unit $source $owner
                    lappend next $source
                }
            }
        }
        set frontier $next
    }
    return $unit
}
