# Power of a routed layout from the sign-off's power folder, by the sign-off's
# own groups, by kind, by unit and kind, and for each macro

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cell_kinds.tcl]

proc cannot_run {message} {
    stop_flow "power report could not run: $message"
}

proc input_file {path} {
    if {![file isfile $path]} {
        cannot_run "no file $path"
    }
    return $path
}

proc read_text {path} {
    set channel [open [input_file $path]]
    set text [read $channel]
    close $channel
    return $text
}

proc number {value where} {
    if {![string is double -strict $value]} {
        cannot_run "$where: '$value' is not a number"
    }
    return $value
}

foreach name {POWER_DIR REPORT_DB POWER_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        cannot_run "$name is not set"
    }
}
set power_dir $env(POWER_DIR)
set database [input_file $env(REPORT_DB)]
set summary_file [file join [file dirname $power_dir] report.json]
set limits_file [expr {[info exists env(LIMITS)] ? $env(LIMITS) : [file normalize [file join $flow_scripts .. signoff groyne.limits.toml]]}]
set activity_file [expr {[info exists env(ACTIVITY)] ? $env(ACTIVITY) : ""}]

# layout
if {[file extension $database] eq ".def"} {
    read_layouts
    set failed [catch {read_def $database} message]
} else {
    set failed [catch {read_db $database} message]
}
if {$failed || [ord::get_db_block] eq "NULL"} {
    cannot_run "$database did not read: $message"
}

# The power table names instances without the escapes of the database.
set by_name {}
foreach inst [[block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $by_name $name]} {
        cannot_run "two cells of $database read as $name"
    }
    dict set by_name $name $inst
}
if {[dict size $by_name] == 0} {
    cannot_run "$database holds no cells"
}

# The cell report counts the copies of a clock gate among the gates (the tap
# tree's clock_tap_gate_*) or the tree (the tree builder's clone_*), and the
# tap tree's own buffers as logic. Here the copies stand apart from the
# gates that synthesis made, and the tap buffers go with the clock tree.
proc power_kind {inst kind} {
    set name [$inst getName]
    switch -- $kind {
        register {
            return registers
        }
        spare {
            return spares
        }
        macro {
            return macros
        }
        "clock gates" - "clock tree" {
            set copy [expr {[string match clock_tap_gate_* $name] || [string match clone_* $name]}]
            if {$copy && [string match ICG* [[$inst getMaster] getName]]} {
                return "gate copies"
            }
        }
        logic {
            if {[string match clock_tap_* $name]} {
                return "clock tree"
            }
        }
    }
    return $kind
}

set kinds [cell_kinds]
set units [cell_units $kinds]

# fixed power of each macro master, which the sign-off adds to every instance
set assumed_power {}
set section ""
set line_number 0
foreach line [split [read_text $limits_file] \n] {
    incr line_number
    regexp {^\s*\[([^\]]*)\]\s*$} $line -> section
    if {$section ne "power" || ![string match macro_mw.* [string trim $line]]} {
        continue
    }
    if {![regexp {^\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*(\S+)\s*(#.*)?$} $line -> master value]} {
        cannot_run "$limits_file line $line_number: unparsed macro_mw"
    }
    dict set assumed_power $master [number $value "$limits_file line $line_number"]
}

# power of every cell
set table_file [input_file [file join $power_dir instances.tsv]]
set channel [open $table_file]
set columns [split [gets $channel] \t]
foreach column {instance cell internal_w switching_w leakage_w total_w} {
    set at($column) [lsearch -exact $columns $column]
    if {$at($column) < 0} {
        cannot_run "$table_file has no column $column"
    }
}
set power {}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set where "$table_file line $line_number"
    if {[llength $fields] != [llength $columns]} {
        cannot_run "$where: [llength $fields] fields for [llength $columns] columns"
    }
    set name [lindex $fields $at(instance)]
    set values {}
    foreach column {internal_w switching_w leakage_w total_w} {
        lappend values [expr {1e3 * [number [lindex $fields $at($column)] $where]}]
    }
    lassign $values internal switching leakage total
    if {abs($total - $internal - $switching - $leakage) > 1e-5 * abs($total) + 1e-12} {
        cannot_run "$where: the total of $name is not the sum of its parts"
    }
    if {![dict exists $by_name $name]} {
        cannot_run "$where: $name is not a cell of $database"
    }
    if {[dict exists $power $name]} {
        cannot_run "$where: $name is listed twice"
    }
    set master [[[dict get $by_name $name] getMaster] getName]
    if {[lindex $fields $at(cell)] ne $master} {
        cannot_run "$where: $name is [lindex $fields $at(cell)], but $master in $database"
    }
    dict set power $name $values
}
close $channel
if {[dict size $power] != [dict size $by_name]} {
    set missing [lmap name [dict keys $by_name] {expr {[dict exists $power $name] ? [continue] : $name}}]
    cannot_run "$table_file lists [dict size $power] of the [dict size $by_name] cells, without [lindex $missing 0]"
}

# the sign-off's own groups
set groups {}
set clocks {}
set finished 0
set clocks_file [input_file [file join $power_dir clocks.log]]
set line_number 0
foreach line [split [string trimright [read_text $clocks_file] \n] \n] {
    incr line_number
    set where "$clocks_file line $line_number"
    if {$finished} {
        cannot_run "$where: a line after SCRIPT FINISHED"
    }
    if {[regexp {^GROUP (\S+) (\S+)$} $line -> group name]} {
        if {$group ni {sequential clock}} {
            cannot_run "$where: group $group is none of the report's figures"
        }
        if {![dict exists $power $name]} {
            cannot_run "$where: $name is not in $table_file"
        }
        if {[dict exists $groups $name] && [dict get $groups $name] ne $group} {
            cannot_run "$where: $name is in two groups"
        }
        dict set groups $name $group
    } elseif {[regexp {^CLOCK (\S+) (\S+) ([0-9]+)$} $line -> clock period registers]} {
        lappend clocks [format "%s %.4g ns (%d registers)" $clock [expr {1e9 * [number $period $where]}] $registers]
    } elseif {$line eq "SCRIPT FINISHED"} {
        set finished 1
    } elseif {![regexp {^\[(WARNING|INFO) } $line]} {
        cannot_run "$where: unparsed line"
    }
}
if {!$finished} {
    cannot_run "$clocks_file stops before SCRIPT FINISHED"
}

# The sign-off counts macros apart from the registers and adds their fixed
# power to the macro and total figures, not to internal power.
set kind_order {registers "clock gates" "gate copies" "clock tree" "hold cells" "repair buffers" logic spares macros physical}
set group_order {sequential clock combinational macro pad}
array set sums {}
set macros {}
foreach name [lsort [dict keys $power]] {
    set inst [dict get $by_name $name]
    set kind [power_kind $inst [dict get $kinds $inst]]
    if {$kind eq "macros"} {
        set group macro
    } elseif {[string match PAD* [[$inst getMaster] getType]]} {
        set group pad
    } elseif {[dict exists $groups $name]} {
        set group [dict get $groups $name]
    } else {
        set group combinational
    }
    switch -- $kind {
        spares - physical {
            set owner $kind
        }
        default {
            set owner [expr {[dict exists $units $inst] ? [dict get $units $inst] : "ports"}]
        }
    }
    lassign [dict get $power $name] internal switching leakage total
    set assumed 0.0
    if {$kind eq "macros"} {
        set master [[$inst getMaster] getName]
        if {[dict exists $assumed_power $master]} {
            set assumed [dict get $assumed_power $master]
        }
        lappend macros [list $name $master $owner $internal $total $assumed]
    }
    foreach key [list "group|$group" "kind|$kind" "unit|$owner|$kind" "unit|$owner" "cross|$group|$kind" all] {
        if {![info exists sums($key|cells)]} {
            array set sums [list $key|cells 0 $key|internal 0.0 $key|switching 0.0 $key|leakage 0.0 \
                $key|total 0.0 $key|assumed 0.0]
        }
        incr sums($key|cells)
        foreach part {internal switching leakage total assumed} {
            set sums($key|$part) [expr {$sums($key|$part) + [set $part]}]
        }
    }
}

proc sum {key part} {
    if {[info exists ::sums($key|$part)]} {
        return $::sums($key|$part)
    }
    expr {$part eq "cells" ? 0 : 0.0}
}

proc with_assumed {key} {
    expr {[sum $key total] + [sum $key assumed]}
}

# against the sign-off's figures
set summary [read_text $summary_file]
if {![regexp {"figures":\s*\{([^{}]*)\}} $summary -> figures]} {
    cannot_run "$summary_file has no figures"
}
set reported {}
foreach {-> key value} [regexp -all -inline {"([a-z0-9_]+)":\s*([-+0-9.eE]+)} $figures] {
    dict set reported $key $value
}
set tolerance 0.001
set computed [list power_mw [with_assumed all] internal_power_mw [sum all internal] \
    switching_power_mw [sum all switching] leakage_power_mw [sum all leakage]]
foreach group $group_order {
    lappend computed ${group}_power_mw [with_assumed group|$group]
}
set reconciled {}
set largest 0.0
set misses {}
dict for {figure value} $computed {
    if {![dict exists $reported $figure]} {
        cannot_run "$summary_file has no figure $figure"
    }
    set difference [expr {$value - [number [dict get $reported $figure] $summary_file]}]
    lappend reconciled [format "%-24s %12.4f %14.4f %+12.6f" $figure [dict get $reported $figure] $value $difference]
    set largest [expr {max($largest, abs($difference))}]
    if {abs($difference) > $tolerance} {
        lappend misses $figure
    }
}

# macro clock pins, from the power folder's own Liberty views
# Only a clock pin with one constant energy per edge is priced here, so the
# power does not depend on its slew.
proc block_at {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    foreach pair [regexp -all -inline -indices -start $open {[{}]} $text] {
        set at [lindex $pair 0]
        incr depth [expr {[string index $text $at] eq "\{" ? 1 : -1}]
        if {$depth == 0} {
            return [string range $text $open $at]
        }
    }
    return ""
}

set clock_pins {}
foreach library [glob -nocomplain -directory $power_dir *.lib] {
    set text [read_text $library]
    if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(ff|pf)\s*\)} $text -> scale unit]
        || ![regexp {voltage_unit\s*:\s*"1V"} $text]} {
        continue
    }
    set joule [expr {$scale * ($unit eq "pf" ? 1e-12 : 1e-15)}]
    foreach match [regexp -all -inline -indices {cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text] {
        regexp {\(\s*"?([A-Za-z0-9_]+)} [string range $text {*}$match] -> cell_name
        set body [block_at $text [lindex $match 0]]
        foreach pin_match [regexp -all -inline -indices {pin\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)\s*\{} $body] {
            set pin_body [block_at $body [lindex $pin_match 0]]
            if {![regexp {clock\s*:\s*true} $pin_body]} {
                continue
            }
            regexp {pin\s*\(\s*"?([A-Za-z0-9_]+)} [string range $body {*}$pin_match] -> pin
            set edges {}
            foreach edge {rise_power fall_power} {
                set pattern [string map [list EDGE $edge] {EDGE\s*\([^)]*\)\s*\{[^\}]*values\s*\(\s*"([^"]*)"}]
                set tables [regexp -all -inline $pattern $pin_body]
                set values [split [string map {" " ""} [lindex $tables 1]] ,]
                if {[llength $tables] == 2 && [llength [lsort -unique $values]] == 1} {
                    lappend edges [lindex $values 0]
                }
            }
            if {[llength $edges] == 2 && [string is double -strict [lindex $edges 0]] && [string is double -strict [lindex $edges 1]]} {
                dict set clock_pins $cell_name [list $pin [expr {$joule * ([lindex $edges 0] + [lindex $edges 1]) / 2}]]
            }
        }
    }
}

# macro clock and enable activity
set enable_pin ce_in
set activity {}
if {$activity_file ne ""} {
    set wanted {}
    foreach macro $macros {
        lassign $macro name master
        dict set wanted $name.$enable_pin 1
        if {[dict exists $clock_pins $master]} {
            dict set wanted $name.[lindex [dict get $clock_pins $master] 0] 1
        }
    }
    set line_number 0
    foreach line [split [read_text $activity_file] \n] {
        incr line_number
        if {![string match {set "::so::activity(*} $line]} {
            continue
        }
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> pin toggles duty]} {
            cannot_run "$activity_file line $line_number: unparsed activity"
        }
        set pin [string map {\\ ""} $pin]
        if {[dict exists $wanted $pin]} {
            set where "$activity_file line $line_number"
            dict set activity $pin [list [number $toggles $where] [number $duty $where]]
        }
    }
    foreach pin [dict keys $wanted] {
        if {![dict exists $activity $pin]} {
            cannot_run "$activity_file has no activity of $pin"
        }
    }
}

# Buffers high in the clock tree feed several units and count for the one
# that reached them first.
set shared 0.0
set shared_cells 0
dict for {inst kind} $kinds {
    if {[power_kind $inst $kind] ne "clock tree"} {
        continue
    }
    set loads {}
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal] && [dict exists $units [$load getInst]]} {
                dict set loads [dict get $units [$load getInst]] 1
            }
        }
    }
    if {[dict size $loads] > 1} {
        set shared [expr {$shared + [lindex [dict get $power [string map {\\ ""} [$inst getName]]] 3]}]
        incr shared_cells
    }
}

# report
set lines {}
lappend lines "Power of $database by the sign-off's groups, by kind, by unit and by macro"
lappend lines "Generated by flow/power_report.tcl from $power_dir, $summary_file and $limits_file[expr {$activity_file ne "" ? " with $activity_file" : ""}]."
lappend lines "Clocks of the run: [join $clocks {, }]. Power in mW."

lappend lines "" "Sign-off groups, as clocks.log lists them, with the macros apart from its sequential group. 'assumed' is the\
 fixed power of each macro in the limits, which only power_mw and macro_power_mw hold."
lappend lines [format "%-15s %7s %10s %10s %10s %9s %10s %7s" group cells internal switching leakage assumed total share]
set total_power [with_assumed all]
foreach key [concat [lmap group $group_order {string cat group| $group}] all] {
    set label [expr {$key eq "all" ? "total" : [lindex [split $key |] 1]}]
    lappend lines [format "%-15s %7d %10.3f %10.3f %10.3f %9.3f %10.3f %6.1f%%" $label [sum $key cells] \
        [sum $key internal] [sum $key switching] [sum $key leakage] [sum $key assumed] [with_assumed $key] \
        [expr {100.0 * [with_assumed $key] / $total_power}]]
}

lappend lines "" "Against the figures of $summary_file"
lappend lines [format "%-24s %12s %14s %12s" figure report "from the cells" difference]
lappend lines {*}$reconciled
if {[llength $misses] > 0} {
    puts [join $lines \n]
    cannot_run "[join $misses {, }] differ from the sign-off's by more than $tolerance mW"
}
lappend lines [format "All %d figures agree within %.3f mW; the largest difference is %.1e mW." \
    [dict size $computed] $tolerance $largest]

lappend lines "" "Sign-off groups by kind"
lappend lines [format "%-20s %12s %12s %14s %12s %12s" kind sequential clock combinational macro total]
foreach kind $kind_order {
    set row {}
    foreach group $group_order {
        if {$group ne "pad"} {
            lappend row [with_assumed cross|$group|$kind]
        }
    }
    lappend lines [format "%-20s %12.3f %12.3f %14.3f %12.3f %12.3f" $kind {*}$row [with_assumed kind|$kind]]
}

lappend lines "" "Kinds"
lappend lines [format "%-20s %7s %10s %10s %10s %9s %10s %7s" kind cells internal switching leakage assumed total share]
foreach key [concat [lmap kind $kind_order {string cat kind| $kind}] all] {
    set label [expr {$key eq "all" ? "total" : [lindex [split $key |] 1]}]
    lappend lines [format "%-20s %7d %10.3f %10.3f %10.3f %9.3f %10.3f %6.1f%%" $label [sum $key cells] \
        [sum $key internal] [sum $key switching] [sum $key leakage] [sum $key assumed] [with_assumed $key] \
        [expr {100.0 * [with_assumed $key] / $total_power}]]
}

# Spares and physical cells belong to no unit and stand in rows of their own.
lappend lines "" "Units by kind (a cell counts for the unit of the nearest register that it feeds, as in the cell report)"
set unit_kinds {registers "clock gates" "gate copies" "clock tree" "hold cells" "repair buffers" logic macros}
lappend lines [format "%-22s %9s %8s %8s %8s %8s %8s %8s %8s %9s %7s" unit registers gates copies tree hold repair logic macros total share]
set owners [lsort -unique [lmap key [array names sums -regexp {^unit\|[^|]+\|cells$}] {lindex [split $key |] 1}]]
set owners [concat [lsearch -all -inline -not -regexp $owners {^(ports|spares|physical)$}] \
    [lsearch -all -inline -regexp $owners {^(ports|spares|physical)$}]]
foreach owner $owners {
    if {$owner eq "physical" && [with_assumed unit|$owner] == 0} {
        continue
    }
    lappend lines [format "%-22s %9.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f %6.1f%%" $owner \
        {*}[lmap kind $unit_kinds {with_assumed unit|$owner|$kind}] [with_assumed unit|$owner] \
        [expr {100.0 * [with_assumed unit|$owner] / $total_power}]]
}
lappend lines [format "%-22s %9.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f %6.1f%%" total \
    {*}[lmap kind $unit_kinds {with_assumed kind|$kind}] $total_power 100.0]
lappend lines [format "Of the clock tree's %.3f mW, %.3f mW is in buffers that drive cells of more than one unit\
 (%d of %d), each counted for the unit that reached it first." [sum "kind|clock tree" total] $shared $shared_cells \
    [sum "kind|clock tree" cells]]

lappend lines "" "Macros (clock pin: the Liberty's energy per edge times the pin's toggle rate; enable: duty of $enable_pin)"
lappend lines [format "%-32s %-18s %-12s %9s %8s %8s %8s %7s %7s" macro master unit computed assumed total "clock" share enable]
set clock_total 0.0
set priced 0
foreach macro $macros {
    lassign $macro name master owner internal computed assumed
    set clock_power "-"
    set clock_share "-"
    if {[dict exists $clock_pins $master] && $activity_file ne ""} {
        lassign [dict get $clock_pins $master] pin energy
        set watts [expr {$energy * [lindex [dict get $activity $name.$pin] 0]}]
        if {1e3 * $watts > $internal * (1 + 1e-6)} {
            cannot_run "the clock pin of $name draws more than its internal power"
        }
        set clock_power [format %.3f [expr {1e3 * $watts}]]
        set clock_share [format %.1f%% [expr {100.0 * 1e3 * $watts / ($computed + $assumed)}]]
        set clock_total [expr {$clock_total + 1e3 * $watts}]
        incr priced
    }
    set enable [expr {$activity_file ne "" ? [format %.1f%% [expr {100.0 * [lindex [dict get $activity $name.$enable_pin] 1]}]] : "-"}]
    lappend lines [format "%-32s %-18s %-12s %9.3f %8.3f %8.3f %8s %7s %7s" $name $master $owner \
        $computed $assumed [expr {$computed + $assumed}] $clock_power $clock_share $enable]
}
set clock_power "-"
set clock_share "-"
if {$priced > 0} {
    set clock_power [format %.3f $clock_total]
    set clock_share [format %.1f%% [expr {100.0 * $clock_total / [with_assumed kind|macros]}]]
}
lappend lines [format "%-32s %-18s %-12s %9.3f %8.3f %8.3f %8s %7s" "all [llength $macros]" "" "" \
    [sum kind|macros total] [sum kind|macros assumed] [with_assumed kind|macros] $clock_power $clock_share]
if {$activity_file eq ""} {
    lappend lines "No activity file was given, so the clock pins and enables are not priced."
} elseif {$priced < [llength $macros]} {
    lappend lines "[expr {[llength $macros] - $priced}] macros have no clock pin of constant energy in the Liberty views of $power_dir."
}

set output [open $env(POWER_REPORT) w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
