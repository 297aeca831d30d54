# The stage databases of the layouts in STAGE_CASES, written to STAGE_DIR.

set stages {01_floorplan 02_tapcell 03_pdn 04_scan_swap 05_global_place 06_scan_stitch 07_repair 08_cts
    09_cts_repair 10_global_route 11_detailed_route 12_eco 13_finish}

proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(MACRO_LEF)] {
    read_lef $lef
}
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech] groyne] groyne]

proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        fail "no master $name"
    }
    return $master
}

proc term {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    return $term
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no cell $name"
    }
    return $inst
}

set steps {}
foreach file $env(STAGE_CASES) {
    set handle [open $file]
    set number 0
    foreach line [split [read $handle] "\n"] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set stage [lindex $words 1]
        if {[lindex $words 0] eq "port"} {
            lassign $words - name direction net
            set port [odb::dbBTerm_create [net $net] $name]
            $port setIoType $direction
        } elseif {[lindex $words 0] in {cell connect drop size} && $stage in $stages} {
            dict lappend steps $stage [lrange $words 0 0] [lrange $words 2 end]
        } else {
            fail "$file:$number: unparsed line"
        }
    }
    close $handle
}

file mkdir $env(STAGE_DIR)
foreach stage $stages {
    if {[dict exists $steps $stage]} {
        foreach {action words} [dict get $steps $stage] {
            switch $action {
                cell {
                    set inst [odb::dbInst_create $block [master [lindex $words 1]] [lindex $words 0]]
                    foreach connection [lrange $words 2 end] {
                        lassign [split $connection =] pin name
                        [term $inst $pin] connect [net $name]
                    }
                }
                connect {
                    lassign $words name pin net
                    set term [term [instance $name] $pin]
                    $term disconnect
                    $term connect [net $net]
                }
                drop {
                    odb::dbInst_destroy [instance [lindex $words 0]]
                }
                size {
                    [instance [lindex $words 0]] swapMaster [master [lindex $words 1]]
                }
            }
        }
    }
    write_db [file join $env(STAGE_DIR) $stage.odb]
}
