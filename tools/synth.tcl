# Synthesis of groyne for one revision, in the environment that tools.mk sets.

set out $env(SYNTH_DIR)
set rev $env(REV)
file mkdir $out

# libraries: LVT and SLVT at SS, macros last
foreach lib $env(LIB_SS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(SC_LEF) {
    read_lef $lef
}
foreach lef $env(MACRO_LEF) {
    read_lef $lef
}
flow_source $env(PLATFORM_DIR)/setRC.tcl

# SDFH replaces every flop after the floorplan, so only flops with a scan twin
# (DFFHQN) may be used.  Latches, set/reset flops and SRAM-flavour cells are
# not wanted anywhere; ICG is kept only where the wrappers instantiate it.
set_dont_use $env(DONT_USE)

# sources
set files {}
set includes {}
set defines {}
set root $env(SOURCE_ROOT)
set handle [open [file join $root $env(FILES_F)]]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
        foreach folder [split [string trimright $dir +] +] {
            lappend includes [file join $root $folder]
        }
    } elseif {[regexp {^\+define\+(.+)$} $line -> text]} {
        lappend defines {*}[split [string trimright $text +] +]
    } else {
        lappend files [file join $root $line]
    }
}
close $handle
if {![llength $files]} {
    error "no sources in $env(FILES_F)"
}

set options [list -top groyne]
foreach dir $includes {
    lappend options -include $dir
}
foreach define $defines {
    lappend options -define $define
}
if {$rev eq "bins"} {
    lappend options -define GROYNE_BINS
} elseif {$rev ne "base"} {
    error "unknown revision $rev"
}
read_rtl {*}$options {*}$files

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count $env(THREADS)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FUNC)

# Every clock gate of the wrappers stays, also one that a revision holds open.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {![llength $gates]} {
    error "no clock gates found"
}
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"

synthesize -stages $out/stages

write_netlist $out/groyne.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
