# Taps at the register clusters, sourced by the clock tree stage in place of
# the last trunk buffer. The registers split into tap_count regions; each
# region gets a tap buffer at its centre, fed from a root buffer of its sector
# on the trunk's rule and layers, and each clock gate gets a copy for every
# part of its registers in a region. Root buffers for a few taps each, rather
# than a driver for each tap behind the last trunk buffer, save a stage.

# registers and gates on the root net
set gates {}
set plain_sinks {}
set registers {}
foreach term [$root_net getITerms] {
    if {[$term isOutputSignal]} {
        continue
    }
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$sink getInst] ne $inst} {
                lappend registers $sink
            }
        }
    } else {
        lappend plain_sinks $term
        lappend registers $term
    }
}

# regions
# The scan stitching split the registers into regions and parts
# (tap_regions.tcl), and its chains pass one part after another, so the tree
# keeps that split rather than clustering again. Legalization moves a few
# registers far, and a k-means on the legal placement found other regions. A
# gated register counts at its own place, and each tap sits at the middle of
# its region.
foreach term $registers {
    lappend member([lindex [register_part $term] 0]) [location $term]
}
set members {}
set centres {}
for {set k 0} {$k < $tap_count} {incr k} {
    if {![info exists member($k)]} {
        stop_flow "tap region $k holds no register"
    }
    lappend members $member($k)
    lappend centres [middle $member($k)]
}
set root [list $root_x $root_y]

# taps
# The taps are shared out by angle round the root into root_buffers sectors of
# about equal wire. A tap past tap_repeater_distance gets a repeater halfway.
set taps {}
foreach centre $centres group $members {
    lassign $centre x y
    set angle [expr {atan2($y - $root_y, $x - $root_x)}]
    set reach [distance $centre $root]
    set first [expr {$reach > $tap_repeater_distance ? $reach / 2 : $reach}]
    lappend taps [list [llength $taps] $angle $first]
}
set sectors {}
set load [tcl::mathop::+ {*}[lmap tap $taps {lindex $tap 2}]]
set sector {}
set fed 0
foreach tap [lsort -real -index 1 $taps] {
    lappend sector [lindex $tap 0]
    set fed [expr {$fed + [lindex $tap 2]}]
    if {$fed >= $load * ([llength $sectors] + 1) / $root_buffers && [llength $sectors] < $root_buffers - 1} {
        lappend sectors $sector
        set sector {}
    }
}
if {[llength $sector] > 0} {
    lappend sectors $sector
}

# The halfway buffer gets root_feeds - 1 twins beside it, and the root
# buffers share their nets. Four root buffers and the SRAM branch on the
# halfway buffer alone saw 130 ps of slew. Eleven BUFx16f inputs on that net,
# a driver for each tap, gave 188 ps.
set last_trunk [[$root_net getFirstOutput] getInst]
set halfway_buffer [[$branch_source getFirstOutput] getInst]
lassign [$halfway_buffer getLocation] halfway_x halfway_y
set feed_nets [list $branch_source]
for {set i 1} {$i < $root_feeds} {incr i} {
    set net [new_buffer $trunk_buffer clock_trunk_feed_$i [microns $halfway_x] \
        [expr {[microns $halfway_y] + 0.54 * $i}] [[$halfway_buffer findITerm A] getNet]]
    lappend trunk_nets [$net getName]
    lappend feed_nets $net
}

set tap_nets {}
set feeds {}
set index 0
foreach sector $sectors {
    set feed_net [lindex $feed_nets [expr {($index + 1) % $root_feeds}]]
    set feed [new_buffer $trunk_buffer clock_tap_root_$index $root_x [expr {$root_y - 0.54 * $index}] $feed_net]
    lappend trunk_nets [$feed getName]
    foreach k $sector {
        dict set feeds $k $feed
    }
    incr index
}
for {set k 0} {$k < $tap_count} {incr k} {
    lassign [lindex $centres $k] x y
    set input [dict get $feeds $k]
    set reach [distance [lindex $centres $k] $root]
    if {$reach > $tap_repeater_distance} {
        set input [new_buffer $trunk_buffer clock_tap_repeater_$k \
            [expr {($root_x + $x) / 2}] [expr {($root_y + $y) / 2}] $input]
        lappend trunk_nets [$input getName]
    }
    set tap [new_buffer $trunk_buffer clock_tap_$k $x $y $input]
    lappend tap_nets [$tap getName]
    puts [format "tap %d at %.1f %.1f um: %d clock pins, %.1f um from the root%s" \
        $k $x $y [llength [lindex $members $k]] $reach [expr {$reach > $tap_repeater_distance ? ", repeated" : ""}]]
}
puts "root buffers: [llength $sectors], taps by sector: $sectors"

foreach term $plain_sinks {
    set k [lindex [register_part $term] 0]
    $term disconnect
    $term connect [[block] findNet [lindex $tap_nets $k]]
}

# gate copies
# Each gate keeps its largest part and is copied for the rest, with the
# copy's enables on the gate's own nets. Each gate and copy takes the smallest
# cell listed for at least its number of registers (clock_gate_cells).
proc gate_cell {registers} {
    foreach {most cell} $::clock_gate_cells {
        if {$registers <= $most} {
            return $cell
        }
    }
    stop_flow "no clock gate cell for $registers registers"
}

set gated_nets {}
set sized_gates {}
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach sink [$output getITerms] {
        if {[$sink getInst] ne $gate} {
            dict lappend groups [register_part $sink] $sink
        }
    }
    set clusters {}
    dict for {part sinks} $groups {
        lappend clusters [list [lindex $part 0] $sinks]
    }
    set keep 0
    for {set i 1} {$i < [llength $clusters]} {incr i} {
        if {[llength [lindex $clusters $i 1]] > [llength [lindex $clusters $keep 1]]} {
            set keep $i
        }
    }
    set i 0
    foreach cluster $clusters {
        lassign $cluster k sinks
        lassign [middle [lmap sink $sinks {location $sink}]] x y
        if {$i == $keep} {
            set inst $gate
            set net $output
        } else {
            set name clock_tap_gate_${copies}_[regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]
            set inst [odb::dbInst_create [block] [$gate getMaster] $name]
            foreach term [$gate getITerms] {
                set pin [[$term getMTerm] getName]
                if {[$term isInputSignal] && $pin ne "CLK" && [$term getNet] ne "NULL"} {
                    [$inst findITerm $pin] connect [$term getNet]
                }
            }
            set net [odb::dbNet_create [block] ${name}_gclk]
            [$inst findITerm GCLK] connect $net
            foreach sink $sinks {
                $sink disconnect
                $sink connect $net
            }
            incr copies
        }
        $inst swapMaster [[ord::get_db] findMaster [gate_cell [llength $sinks]]]
        lappend sized_gates [$inst getName]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect [[block] findNet [lindex $tap_nets $k]]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        lappend gated_nets [$net getName]
        incr i
    }
}
puts "clock gates: [llength $gates], copies at the taps: $copies"
set_dont_touch [get_cells $sized_gates]

# The last trunk buffer now drives nothing.
set idle_net [[$last_trunk findITerm Y] getNet]
if {[llength [$idle_net getITerms]] != 1} {
    stop_flow "[$last_trunk getName] still drives [expr {[llength [$idle_net getITerms]] - 1}] pins"
}
set trunk_nets [lsearch -all -inline -not -exact $trunk_nets [$idle_net getName]]
odb::dbInst_destroy $last_trunk
odb::dbNet_destroy $idle_net
