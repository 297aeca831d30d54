# The clock trunk's nets as the sign-off extraction reads them: the routed DEF
# read afresh and extracted with the kit's rules, which prices the trunk rule's
# 0.16 um wires at the layer's least width (runs/clock_tree.rst). Only the
# trunk's nets are written.

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(MACRO_LEF)] {
    read_lef $lef
}
read_def $env(TRUNK_DEF)

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
if {[llength $trunk_nets] < 4} {
    puts "FLOW-ERROR: [llength $trunk_nets] nets on the trunk rule in $env(TRUNK_DEF)"
    exit 1
}
puts "trunk nets: [llength $trunk_nets]"

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef -nets $trunk_nets $env(TRUNK_SPEF)
