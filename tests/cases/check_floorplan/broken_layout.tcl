# A placed design with a fault for each kind of target that the floorplan
# check holds: rows lost over the top fifth of the core, a macro upside down, a
# detector pin on the east edge, a cell in a macro keep-out, a pclk chain that
# runs on into core flops, and signals allowed up to M9.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[string match *u_post*bank1_lo* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set macro $inst
    }
}
$macro setPlacementStatus PLACED
$macro setOrient R180

set term [$block findBTerm det_valid]
set pin [lindex [$term getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
set die [$block getDieArea]
set y [expr {[$die yMax] / 4}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] $y [$die xMax] [expr {$y + 24}]
$pin setPlacementStatus PLACED

set box [$macro getBBox]
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$box xMax] + $units}] [expr {[$box yMin] + 10 * $units}]
        break
    }
}

# last flop of the pclk chain, behind the output buffer of scan_out[15]
set net [[$block findBTerm "scan_out\[15\]"] getNet]
while 1 {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
        break
    }
    set net [[$driver findITerm A] getNet]
}
set core_net [[$block findBTerm "scan_out\[0\]"] getNet]
set scan_input [$driver findITerm SI]
$scan_input disconnect
$scan_input connect $core_net

set core [$block getCoreArea]
set limit [expr {[$core yMax] - [$core dy] / 5}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] > $limit} {
        odb::dbRow_destroy $row
    }
}

$block setMaxRoutingLayer 9
