# WORST_COUNT in STATUS[8:5] and change level 1 in ID[7:4], built from spare
# cells on the routed base layers. No cell is added, moved or resized: spares
# are rewired, and the flops' D pins move to the new gates' outputs.
#
# Synthesis keeps every register in its own polarity, so a flop's QN carries
# the complement of the register and its D the next value. The table's valid
# flags therefore come as ~valid, the captured address as the address itself
# and write_inverted's QN as write_q.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $flow_scripts eco_spares.tcl]
read_libraries
read_db $env(ECO_START)

# sources
for {set i 0} {$i < 8} {incr i} {
    set valid_n($i) [eco_output "u_grader.u_worst.valid\[$i\]" QN]
}
for {set i 0} {$i < 10} {incr i} {
    set address($i) [eco_output "u_regs.address_inverted\[$i\]" QN]
}
set write [eco_output u_regs.write_inverted QN]

set valid_middle [eco_net_middle [lmap i {0 1 2 3 4 5 6 7} {set valid_n($i)}]]
set address_middle [eco_net_middle [concat [lmap i {0 1 2 3 4 5 6 7 8 9} {set address($i)}] [list $write]]]

# worst count from the valid flags, a thermometer code from entry 0
set valid(1) [eco_gate inv eco_valid_1 [list A $valid_n(1)] $valid_middle]
set valid(3) [eco_gate inv eco_valid_3 [list A $valid_n(3)] $valid_middle]
set valid(5) [eco_gate inv eco_valid_5 [list A $valid_n(5)] $valid_middle]
set valid(7) [eco_gate inv eco_valid_7 [list A $valid_n(7)] $valid_middle]
set count(3) $valid(7)
set count(2) [eco_gate nor2 eco_count_2 [list A $valid_n(3) B $valid(7)] $valid_middle]
set count(1) [eco_gate oai22 eco_count_1 [list A1 $valid_n(1) A2 $valid(3) B1 $valid_n(5) B2 $valid(7)] $valid_middle]
set low_pairs [eco_gate oai22 eco_count_0_low [list A1 $valid_n(0) A2 $valid(1) B1 $valid_n(2) B2 $valid(3)] $valid_middle]
set high_pairs [eco_gate oai22 eco_count_0_high [list A1 $valid_n(4) A2 $valid(5) B1 $valid_n(6) B2 $valid(7)] $valid_middle]
set count(0) [eco_gate or2 eco_count_0 [list A $low_pairs B $high_pairs] $valid_middle]

# The count crosses about 180 um to the read data flops, which the small
# gates above drive too slowly (300 ps on a NOR2 at SS), so each bit gets a
# spare buffer at the table.
for {set bit 0} {$bit < 4} {incr bit} {
    set count($bit) [eco_gate buf eco_count_${bit}_far [list A $count($bit)] $valid_middle]
}

# reads of STATUS and ID: address 2 or 0, not a write
set low [eco_gate nor3 eco_address_low [list A $address(0) B $address(2) C $address(3)] $address_middle]
set middle [eco_gate nor3 eco_address_middle [list A $address(4) B $address(5) C $address(6)] $address_middle]
set high [eco_gate nor3 eco_address_high [list A $address(7) B $address(8) C $address(9)] $address_middle]
set not_low [eco_gate nand3 eco_address_not_low [list A $low B $middle C $high] $address_middle]
set low_read [eco_gate nor2 eco_low_read [list A $not_low B $write] $address_middle]
set status_read [eco_gate and2 eco_status_read [list A $low_read B $address(1)] $address_middle]
set id_read [eco_gate nor3 eco_id_read [list A $not_low B $write C $address(1)] $address_middle]

# Where the table lies far from the read data flops, each count bit gets a
# second spare buffer half way, which keeps its slew within the limit (a
# single BUFx4f across 166 um gave 628 ps at SS).
set read_points {}
for {set bit 5} {$bit <= 8} {incr bit} {
    lappend read_points [eco_center [eco_register "u_regs.rdata_q\[$bit\]"]]
}
set read_middle [eco_middle $read_points]
for {set bit 0} {$bit < 4} {incr bit} {
    lassign [eco_driver_point $count($bit)] x y
    lassign $read_middle rx ry
    if {hypot($rx - $x, $ry - $y) > 100.0} {
        set half [list [expr {($x + $rx) / 2}] [expr {($y + $ry) / 2}]]
        set count($bit) [eco_gate buf eco_count_${bit}_half [list A $count($bit)] $half]
    }
}

# read data: the new fields join each flop's next value
proc read_bit {bit} {
    set flop [eco_register "u_regs.rdata_q\[$bit\]"]
    set term [eco_pin $flop D]
    set net [$term getNet]
    if {$net eq "NULL"} {
        stop_flow "u_regs.rdata_q\[$bit\]/D is on no net"
    }
    return [list $term $net [eco_center $flop]]
}

for {set bit 5} {$bit <= 8} {incr bit} {
    lassign [read_bit $bit] term next point
    set joined [eco_gate ao21 eco_rdata_$bit [list A1 $status_read A2 $count([expr {$bit - 5}]) B $next] $point]
    eco_move $term $joined
    eco_note "u_regs.rdata_q\[$bit\]/D moves from [$next getName] to [$joined getName]"
    lappend eco_ends "[[$term getInst] getName]/D"
}
lassign [read_bit 4] term next point
set joined [eco_gate or2 eco_rdata_4 [list A $next B $id_read] $point]
eco_move $term $joined
eco_note "u_regs.rdata_q\[4\]/D moves from [$next getName] to [$joined getName]"
lappend eco_ends "[[$term getInst] getName]/D"

eco_write $flow_dir

# wiring of the changed nets goes; every other wire stays
foreach name $eco_changed_nets {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def [file join $flow_dir connected.def]
