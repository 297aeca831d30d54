# One mode's constraints on the placed design, matched and complete.

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $flow_dir 07_repair.odb]
read_constraints $env(MODE_SDC)
price_wires placement
estimate_parasitics -placement

tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    stop_flow "[file tail $env(MODE_SDC)]: unconstrained endpoints"
}
puts "mode [file rootname [file tail $env(MODE_SDC)]]: constraints match, every endpoint constrained, worst setup slack [format "%.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]"
