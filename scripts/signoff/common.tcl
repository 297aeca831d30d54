# Arguments, design loading and verdicts shared by the layout sign-off scripts

# arguments
# The layout tool passes nothing after the script's name to the script, so the
# shell header of each script hands its command line over in SIGNOFF_ARGS. An
# option is a word that starts with --, and the words after it are its values.
proc parse_arguments {allowed} {
    set options {}
    set current ""
    set words [expr {[info exists ::env(SIGNOFF_ARGS)] ? $::env(SIGNOFF_ARGS) : ""}]
    foreach word $words {
        if {[string match --* $word]} {
            set current [string range $word 2 end]
            set known 0
            foreach pattern $allowed {
                if {[string match $pattern $current]} {
                    set known 1
                }
            }
            if {!$known} {
                error "unknown option --$current"
            }
            if {![dict exists $options $current]} {
                dict set options $current {}
            }
        } elseif {$current eq ""} {
            error "a value without an option: $word"
        } else {
            dict lappend options $current $word
        }
    }
    return $options
}

proc option {options name {default ""}} {
    if {[dict exists $options $name]} {
        return [dict get $options $name]
    }
    return $default
}

proc required {options name} {
    set value [option $options $name]
    if {$value eq ""} {
        error "--$name is required"
    }
    return $value
}

proc number {options name} {
    set value [required $options $name]
    if {[llength $value] != 1 || ![string is double -strict $value]} {
        error "--$name takes one number, not '$value'"
    }
    return $value
}

proc existing {files} {
    foreach file $files {
        if {![file isfile $file] || [file size $file] == 0} {
            error "no such file, or empty: $file"
        }
    }
    return $files
}

# verdicts
proc verdict {check passed text} {
    puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $check $text]
    exit [expr {$passed ? 0 : 1}]
}

# Whatever stops a script before its verdict fails it.
proc guarded {check body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $check 0 "could not run: [lindex [split $message \n] 0]"
    }
}

# design
proc read_liberty_files {files} {
    foreach file [existing $files] {
        read_liberty $file
    }
}

# A database, a DEF with its LEF files, or a netlist with its LEF files and top.
proc load_design {options} {
    set design [existing [required $options design]]
    if {[llength $design] != 1} {
        error "--design takes one file"
    }
    switch -glob $design {
        *.odb {
            read_db $design
        }
        *.def {
            foreach lef [existing [required $options lef]] {
                read_lef $lef
            }
            read_def $design
        }
        *.v {
            foreach lef [existing [required $options lef]] {
                read_lef $lef
            }
            read_verilog $design
            link_design [required $options top]
        }
        default {
            error "$design is no .odb, .def or .v file"
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        error "$design holds no instances"
    }
    return $block
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Taps, fillers, decaps and end caps are physical only and not counted as cells.
proc is_standard_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {![string match CORE_SPACER* [$master getType]] && \
        [$master getType] ni {CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT \
            ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}]
}

proc is_placed {inst} {
    return [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
}
