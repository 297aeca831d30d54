# Clock trees: the core_clk trunk, the register tree, the SRAM branch and pclk.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tap_regions.tcl]
open_stage 07_repair
set_layers
estimate_parasitics -placement

proc center_of {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc new_buffer {master name x y input} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [block] ${name}_net]
    [$inst findITerm Y] connect $output
    return $output
}

# channels
# The gaps between the macro columns, west to east. The widest is the main
# channel, where the tree starts.
set core [[block] getCoreArea]
set channels [macro_channels]
set main [main_channel $channels]
lassign [lindex $channels $main] main_left main_right
lassign [tree_root $channels] root_x root_y
puts [format "main channel %d: %.2f to %.2f um, tree root at %.2f %.2f" $main $main_left $main_right $root_x $root_y]

# trunk
# core_clk enters at the south-west corner. One buffer beside the pin, one in
# the channel halfway and one at the root carry it on wide M6 and M7 wires,
# which cross the macros, to the middle of the main channel. The tap tree
# takes the one at the root out again (clock_taps.tcl).
set clock_net [[block] findNet core_clk]
set port [[block] findBTerm core_clk]
lassign [center_of [[lindex [$port getBPins] 0] getBBox]] pin_x pin_y
set halfway_x [expr {($pin_x + $root_x) / 2}]
set halfway 0
foreach channel $channels {
    set center [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    set best [expr {([lindex $channels $halfway 0] + [lindex $channels $halfway 1]) / 2}]
    if {abs($center - $halfway_x) < abs($best - $halfway_x)} {
        set halfway [lsearch -exact $channels $channel]
    }
}
set points [list \
    [list [expr {[microns [$core xMin]] + 2.0}] [expr {$pin_y + 1.0}]] \
    [list [expr {([lindex $channels $halfway 0] + [lindex $channels $halfway 1]) / 2}] [expr {($pin_y + $root_y) / 2}]] \
    [list $root_x $root_y]]

set tree_style [expr {$env(CLOCK_TREE) ne "" ? $env(CLOCK_TREE) : $clock_tree_style}]
if {$tree_style ni {trunk taps}} {
    stop_flow "no clock tree style $tree_style"
}

# Each SRAM's clock passes its own clock gate in the SRAM wrapper. The gates
# are the SRAM branch's sinks, and each one stands beside its macro's clock
# pin, so that the gated net to the macro is a short stub.
proc macro_clock_pin {gate} {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        return ""
    }
    set pins [lmap term [$output getITerms] { expr {[[[$term getInst] getMaster] isBlock] ? $term : [continue]} }]
    if {[llength $pins] != 1 || [llength [$output getITerms]] != 2} {
        return ""
    }
    return [lindex $pins 0]
}

set sinks [$clock_net getITerms]
set sram_pins {}
set sram_macro_pins {}
foreach term $sinks {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [set pin [macro_clock_pin $inst]] ne ""} {
        lappend sram_pins $term
        lappend sram_macro_pins $pin
    } elseif {[[$inst getMaster] isBlock]} {
        stop_flow "macro [$inst getName] is clocked without its clock gate"
    }
}
if {[llength $sram_pins] != 22} {
    stop_flow "core_clk reaches [llength $sram_pins] SRAM clock gates, not 22"
}
foreach term $sram_pins pin $sram_macro_pins {
    set gate [$term getInst]
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        stop_flow "no place for the clock pin of [[$pin getInst] getName]"
    }
    set x [microns $x]
    set y [microns $y]
    set macro_box [[$pin getInst] getBBox]
    if {$x < [microns [$macro_box xMin]] + 1.0} {
        set x [expr {$x - $halo_x - 1.0}]
    } else {
        set x [expr {$x + $halo_x + 1.0}]
    }
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
}

set net $clock_net
set trunk_nets [list core_clk]
set index 0
foreach point $points {
    set net [new_buffer $trunk_buffer clock_trunk_$index {*}$point $net]
    lappend trunk_nets [$net getName]
    incr index
}
set root_net $net
foreach term $sinks {
    $term disconnect
    if {$term ni $sram_pins} {
        $term connect $root_net
    }
}

# The SRAM branch is fed from the net into the last trunk buffer.
set branch_source [[[[block] findInst clock_trunk_[expr {[llength $points] - 1}]] findITerm A] getNet]

# The trunk rule widens M6 and M7 to 0.16 um, the kit's first width above the
# least. At twice the least width (0.064 um), which the kit lacks, the router
# drew every trunk wire at the least width (DRT-9973), and the rule did
# nothing. M4 and M5 keep that fate, because their cuts would have to be as
# wide as the metal.
create_ndr -name clock_trunk -width {M4:M5 *2 M6:M7 0.16} -spacing {M4:M7 *2}
if {$tree_style eq "taps"} {
    source [file join [file dirname [info script]] clock_taps.tcl]
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
run_hook trunk_layers
detailed_placement
set_dont_touch [get_cells clock_trunk_*]
if {$tree_style eq "taps"} {
    set_dont_touch [get_cells [concat [lmap net $tap_nets {string range $net 0 end-4}] clock_tap_root_* clock_tap_repeater_*]]
    set_dont_touch [get_nets $trunk_nets]
} else {
    set_dont_touch [get_nets [lrange $trunk_nets 0 end-1]]
}
estimate_parasitics -placement

if {$tree_style eq "trunk"} {

# clock gates
# Each clock gate moves to the middle of the registers that it drives, so that
# its branch of the tree starts among them rather than beside its enable logic.
set moved 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
            lassign [$term getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] > 0} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        incr moved
    }
}
detailed_placement
puts "clock gates moved to their registers: $moved"

# register tree
# The SRAM clock pins are off the net while the tree is built, so that it
# balances the registers alone.
clock_tree_synthesis -buf_list $clock_buffers {*}$env(CTS_ARGS)

} else {

# tap trees
# The trees below the clock gates come first, so that each tap's tree is
# balanced against the latest of its gates. pclk's gates are listed too: a
# gate's net left out of the list gets no tree, and the 44 registers of one
# saw a slew of 235 ps.
foreach term [[[block] findNet pclk] getITerms] {
    if {[string match ICG* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
        lappend gated_nets [[[[$term getInst] findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers {*}$env(CTS_ARGS)
clock_tree_synthesis -clk_nets $tap_nets -buf_list $clock_buffers {*}$env(CTS_ARGS)
unset_dont_touch [get_cells $sized_gates]
clock_tree_synthesis -clk_nets pclk -buf_list $clock_buffers {*}$env(CTS_ARGS)

}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tap balance
# The registers below one tap lie within some 15 ps of each other, but the
# taps differ by up to 60 ps. A tap whose latest register comes more than
# tap_window before the latest of all gets delay buffers ahead of it.
proc clock_pins_below {net} {
    set pins {}
    set todo [list $net]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            switch -glob [[$inst getMaster] getName] {
                ICG* { set output [$inst findITerm GCLK] }
                BUF* { set output [$inst findITerm Y] }
                default { set output NULL }
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend todo [$output getNet]
            } else {
                lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc latest {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}

if {$tree_style eq "taps"} {
    set tap_pins {}
    foreach name $tap_nets {
        dict set tap_pins $name [clock_pins_below [[block] findNet $name]]
    }
    set latest_of_all [tcl::mathfunc::max {*}[lmap name $tap_nets {latest [dict get $tap_pins $name]}]]
    set pads 0
    foreach name $tap_nets {
        set tap [[[block] findNet $name] getFirstOutput]
        set tap_inst [$tap getInst]
        set added 0
        while {[latest [dict get $tap_pins $name]] < $latest_of_all - $tap_window && $added < 4} {
            set input [[$tap_inst findITerm A] getNet]
            unset_dont_touch [get_nets [$input getName]]
            unset_dont_touch [get_cells [$tap_inst getName]]
            [$tap_inst findITerm A] disconnect
            lassign [$tap_inst getLocation] x y
            set net [new_buffer $sram_delay_buffer [$tap_inst getName]_delay_$added [microns $x] \
                [expr {[microns $y] + 0.27 * ($added + 1)}] $input]
            [$tap_inst findITerm A] connect $net
            set_dont_touch [get_nets [$input getName]]
            set_dont_touch [get_cells [list [$tap_inst getName] [$tap_inst getName]_delay_$added]]
            estimate_parasitics -placement
            incr added
            incr pads
        }
        puts [format "%s: latest register %.1f ps, %d delay buffers" [$tap_inst getName] \
            [latest [dict get $tap_pins $name]] $added]
    }
    puts "tap delay buffers: $pads"
    detailed_placement
    estimate_parasitics -placement
}

# SRAM branch
# Every fakeram input needs 50 ps of hold, so the SRAM clock pins hang on a
# branch of their own from the root, balanced among themselves, and arrive
# sram_clock_offset before the mean of the registers at SS. Delay buffers in
# front of the branch set that offset.
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrivals {pins} {
    return [lmap pin $pins { get_property $pin arrival_max_rise }]
}

set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
        lappend register_pins $pin
    }
}

set target [expr {[mean [arrivals $register_pins]] - $sram_clock_offset}]
set sram_clock_pins [lmap term $sram_macro_pins { get_pins [[$term getInst] getName]/[[$term getMTerm] getName] }]
set delays 0
if {$tree_style eq "taps"} {

# Each SRAM clock gate is fed from the tap nearest to it, where the clock comes
# some 80 ps ahead of the registers, by a buffer beside the tap, so that the
# tap net takes one more pin and no long wire. It then takes delay buffers of
# its own in front until its macro comes sram_clock_offset before the
# registers. A branch of its own, built by the tree builder from the root, came
# out 0 to 22 ps early behind the gates, by placement, and spread the macros
# over 50 ps on the sign-off extraction.
set feeds 0
foreach term $sram_pins {
    set k [nearest [location $term] $centres]
    set tap [[[block] findNet [lindex $tap_nets $k]] getFirstOutput]
    lassign [[$tap getInst] getLocation] tap_x tap_y
    set net [new_buffer $sram_branch_buffer sram_clock_feed_$feeds [microns $tap_x] \
        [expr {[microns $tap_y] + 0.27 * ($feeds % 4 + 1)}] [$tap getNet]]
    $term connect $net
    incr feeds
}
estimate_parasitics -placement
foreach term $sram_pins pin $sram_clock_pins {
    set gate [$term getInst]
    lassign [$gate getLocation] gate_x gate_y
    set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    set added 0
    while {[get_property $pin arrival_max_rise] < $target - $sram_offset_tolerance && $added < 8} {
        set input [$term getNet]
        $term disconnect
        set net [new_buffer $sram_delay_buffer sram_delay_${delays} [microns $gate_x] \
            [expr {[microns $gate_y] + 0.27 * ($added + 1)}] $input]
        $term connect $net
        estimate_parasitics -placement
        set new_error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
        if {$new_error >= $error} {
            $term disconnect
            odb::dbInst_destroy [[block] findInst sram_delay_${delays}]
            odb::dbNet_destroy $net
            $term connect $input
            estimate_parasitics -placement
            break
        }
        set error $new_error
        incr added
        incr delays
    }
}
detailed_placement
estimate_parasitics -placement

} else {

# The branch starts ahead of the last stage before the registers' trees, so
# that the delay buffers have something to set.
unset_dont_touch [get_nets [$branch_source getName]]
set branch_net [new_buffer $sram_branch_buffer sram_clock_root $root_x [expr {$root_y + 1.0}] $branch_source]
foreach term $sram_pins {
    $term connect $branch_net
}
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [$branch_net getName] -buf_list $sram_clock_buffers {*}$env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A delay buffer stays only if it brings the SRAMs nearer the offset. Each one
# is worth 15 to 20 ps, so one that overshoots can leave them further off than
# before, and every picosecond less early costs hold buffers at the fakerams.
set root [[block] findInst sram_clock_root]
set error [expr {abs([mean [arrivals $sram_clock_pins]] - $target)}]
while {[mean [arrivals $sram_clock_pins]] < $target - $sram_offset_tolerance && $delays < 16} {
    set input [[$root findITerm A] getNet]
    [$root findITerm A] disconnect
    set net [new_buffer $sram_delay_buffer sram_delay_$delays $root_x [expr {$root_y + 1.27 + 0.27 * $delays}] $input]
    [$root findITerm A] connect $net
    detailed_placement
    estimate_parasitics -placement
    set new_error [expr {abs([mean [arrivals $sram_clock_pins]] - $target)}]
    if {$new_error >= $error} {
        [$root findITerm A] disconnect
        odb::dbInst_destroy [[block] findInst sram_delay_$delays]
        odb::dbNet_destroy $net
        [$root findITerm A] connect $input
        estimate_parasitics -placement
        break
    }
    set error $new_error
    incr delays
}

}
set_dont_touch [get_cells {clock_trunk_* sram_delay_* sram_clock_feed_*}]
set_dont_touch [get_nets [$branch_source getName]]
if {$tree_style ne "taps"} {
    set_dont_touch [get_cells sram_clock_root]
}

# reports
set registers [arrivals $register_pins]
set srams [arrivals $sram_clock_pins]
set register_mean [mean $registers]
set report [list \
    [format "registers %6d  %6.1f to %6.1f ps, mean %6.1f" [llength $registers] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $register_mean] \
    [format "SRAMs     %6d  %6.1f to %6.1f ps, mean %6.1f, %.1f ps early, %d delay buffers" [llength $srams] \
        [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] [mean $srams] [expr {$register_mean - [mean $srams]}] $delays]]
puts [join $report "\n"]
report_to clock_tree.txt [list puts [join $report "\n"]]
report_to clock_skew.txt {report_clock_skew}
report_to clock_latency.txt {report_clock_latency}

check_placement -verbose
check_supplies
save_stage 08_cts
