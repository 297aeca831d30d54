# Procedures of a metal-only change: spare cells taken by kind and place, and
# pins moved between nets. Every net that gains or loses a pin is listed, so
# that its wiring is routed again and nothing else is.

set eco_changed_nets {}
set eco_log {}
set eco_used {}
set eco_ends {}

proc eco_note {line} {
    lappend ::eco_log $line
    puts "eco: $line"
}

proc eco_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_changed_nets [$net getName]] < 0} {
        lappend ::eco_changed_nets [$net getName]
    }
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A register by its RTL name, whatever suffix synthesis gave its instance.
# The database keeps a bus index's brackets escaped.
proc eco_register {name} {
    set found {}
    foreach inst [[block] getInsts] {
        set inst_name [string map {"\\\[" "[" "\\\]" "]"} [$inst getName]]
        if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stop_flow "register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc eco_pin {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        stop_flow "[$inst getName] has no pin $pin"
    }
    return $term
}

# The net on a register's output, which a change only adds loads to.
proc eco_output {name pin} {
    set net [[eco_pin [eco_register $name] $pin] getNet]
    if {$net eq "NULL"} {
        stop_flow "$name/$pin is on no net"
    }
    return $net
}

proc eco_middle {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

proc eco_net_middle {nets} {
    set points {}
    foreach net $nets {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend points [eco_center [$term getInst]]
            }
        }
    }
    return [eco_middle $points]
}

# Where a net's driver stands.
proc eco_driver_point {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [eco_center [$term getInst]]
        }
    }
    stop_flow "[$net getName] has no driver"
}

# The free spare of a kind nearest a point. A spare is free while its output
# is open.
proc eco_spare {kind point} {
    lassign $point x y
    set best ""
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_c\[0-9\]+_${kind}_\[0-9\]+\$" $name] || [lsearch -exact $::eco_used $name] >= 0} {
            continue
        }
        set open 1
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set open 0
            }
        }
        if {!$open} {
            continue
        }
        lassign [eco_center $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        stop_flow "no free spare $kind"
    }
    lappend ::eco_used [[lindex $best 0] getName]
    return [lindex $best 0]
}

# The tie nets are dont_touch, and keep it once the pin has moved.
proc eco_move {term net} {
    set old [$term getNet]
    eco_touch $old
    eco_touch $net
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $held
}

# A gate from a spare: its inputs move from the tie net to the given nets and
# its output gets a net of its own. Returns the output net.
proc eco_gate {kind output inputs point} {
    set inst [eco_spare $kind $point]
    $inst setDoNotTouch 0
    set pins {}
    dict for {pin net} $inputs {
        eco_move [eco_pin $inst $pin] $net
        lappend pins "$pin=[$net getName]"
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ![dict exists $inputs [[$term getMTerm] getName]]} {
            stop_flow "[$inst getName]: input [[$term getMTerm] getName] left on its tie net"
        }
    }
    set net [odb::dbNet_create [block] $output]
    set out_pin ""
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $net
            set out_pin [[$term getMTerm] getName]
        }
    }
    eco_touch $net
    $inst setDoNotTouch 1
    lassign [eco_center $inst] sx sy
    eco_note [format "%-22s %-24s %s=%s %s  at (%.1f, %.1f), %.1f um from its anchor" \
        $output [$inst getName] $out_pin $output [join $pins] $sx $sy [expr {hypot($sx - [lindex $point 0], $sy - [lindex $point 1])}]]
    return $net
}

# The nets to route, and the log of the change. A tie net that lost every load
# keeps only its driver and needs no wire.
proc eco_write {dir} {
    file mkdir $dir
    set routed {}
    foreach name $::eco_changed_nets {
        set net [[block] findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend routed $name
        } else {
            eco_note "$name keeps only its driver and loses its wiring"
        }
    }
    eco_note "[llength $::eco_changed_nets] nets change, [llength $routed] of them to route"
    set handle [open [file join $dir changed_nets.txt] w]
    puts $handle [join $routed "\n"]
    close $handle
    set handle [open [file join $dir changed_ends.txt] w]
    puts $handle [join $::eco_ends "\n"]
    close $handle
    set handle [open [file join $dir netlist_change.txt] w]
    puts $handle [join $::eco_log "\n"]
    close $handle
}
