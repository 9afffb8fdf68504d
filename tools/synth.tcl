set design $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $out_dir $reports

set_thread_count $::env(NUM_CORES)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# SOURCES
# Registers keep their RTL names and count, so the sign-off's register-by-register check against the
# RTL can pair them. Without this, registers equal or constant from reset are joined or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $design {*}$boxes {*}$::env(RTL_FILES)
link_design $design

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# An always-enabled clock gate would otherwise be removed.
set gates [get_cells -hierarchical -filter "ref_name == $::env(KEEP_CELL)"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# OUTPUTS
write_netlist $out_dir/$design.v
report_cell_usage > $reports/synth_cells.txt
set cells [llength [get_cells -hierarchical *]]
set file [open $reports/synth.txt w]
puts $file "cells $cells"
close $file
report_design_area >> $reports/synth.txt
report_wns -max >> $reports/synth.txt
report_tns -max >> $reports/synth.txt
report_worst_slack -min >> $reports/synth.txt
report_checks -path_count 5 > $reports/synth_paths.txt
