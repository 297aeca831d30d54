# Cells of the routed design by unit and by kind (cell_kinds.tcl). Spare
# cells count in no unit and are listed apart, by kind and by cluster.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cell_kinds.tcl]
read_libraries
read_db [file join $flow_dir $env(REPORT_STAGE).odb]

set kinds [cell_kinds]
set unit [cell_units $kinds]

set table {}
set order {logic register "clock gates" "clock tree" "hold cells" "repair buffers"}
foreach inst [[block] getInsts] {
    set kind [dict get $kinds $inst]
    if {$kind in {physical macro spare}} {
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

# spare cells by kind and by cluster, against spare_mix
set spare_cells {}
set odd_names {}
foreach inst [[block] getInsts] {
    if {[dict get $kinds $inst] ne "spare"} {
        continue
    }
    if {![regexp {^spare_(c[0-9]{2,})_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
        lappend odd_names [$inst getName]
        continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    lappend spare_cells [list $cluster $kind [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set planned {}
foreach {kind master count} $spare_mix {
    dict set planned $kind $count
}
set clusters [lsort -unique [lmap cell $spare_cells {lindex $cell 0}]]
set kinds_found [lsort -unique [lmap cell $spare_cells {lindex $cell 1}]]
set kind_order [concat [dict keys $planned] [lmap kind $kinds_found {expr {[dict exists $planned $kind] ? [continue] : $kind}}]]

puts ""
puts [format "%-13s %11s %8s %8s %8s %9s" "spare kind" "per cluster" clusters cells planned "area um2"]
set total_cells 0
set total_planned 0
set total_area 0.0
foreach kind $kind_order {
    set cells [lsearch -all -inline -index 1 -exact $spare_cells $kind]
    set holding [llength [lsort -unique [lmap cell $cells {lindex $cell 0}]]]
    set per_cluster [expr {[dict exists $planned $kind] ? [dict get $planned $kind] : 0}]
    set area [tcl::mathop::+ 0.0 {*}[lmap cell $cells {lindex $cell 2}]]
    puts [format "%-13s %11d %8d %8d %8d %9.2f" $kind $per_cluster $holding [llength $cells] \
        [expr {$per_cluster * [llength $clusters]}] $area]
    incr total_cells [llength $cells]
    incr total_planned [expr {$per_cluster * [llength $clusters]}]
    set total_area [expr {$total_area + $area}]
}
puts [format "%-13s %11d %8d %8d %8d %9.2f" total [tcl::mathop::+ 0 {*}[dict values $planned]] [llength $clusters] \
    $total_cells $total_planned $total_area]

puts ""
puts [format "%-13s %8s %8s %9s %9s  %s" "spare cluster" "x um" "y um" cells "area um2" "against spare_mix"]
foreach cluster $clusters {
    set cells [lsearch -all -inline -index 0 -exact $spare_cells $cluster]
    set count [llength $cells]
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap cell $cells {lindex $cell 3}]] / $count}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap cell $cells {lindex $cell 4}]] / $count}]
    set area [tcl::mathop::+ 0.0 {*}[lmap cell $cells {lindex $cell 2}]]
    set differences {}
    foreach kind $kind_order {
        set held [llength [lsearch -all -index 1 -exact $cells $kind]]
        set per_cluster [expr {[dict exists $planned $kind] ? [dict get $planned $kind] : 0}]
        if {$held != $per_cluster} {
            lappend differences [format "%s %+d" $kind [expr {$held - $per_cluster}]]
        }
    }
    puts [format "%-13s %8.2f %8.2f %9d %9.2f  %s" $cluster $x $y $count $area \
        [expr {[llength $differences] == 0 ? "as planned" : [join $differences ", "]}]]
}
if {[llength $odd_names] > 0} {
    puts "spare names out of the spare_<cluster>_<kind>_<n> pattern: [llength $odd_names], among them [lindex $odd_names 0]"
}
