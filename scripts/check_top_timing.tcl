proc fail {message} {
    puts "check_top_timing: FAIL, $message"
    exit 1
}
foreach name {CHECK_MODE TOP_NETLIST LANE_NETLIST SLOW_LIBS FAST_LIBS TOP_SPEF_SLOW TOP_SPEF_FAST LANE_SPEF_SLOW LANE_SPEF_FAST SDC_FILE CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST LANE_SPEF_SLOW LANE_SPEF_FAST SDC_FILE} {
    if {![file isfile $::env($name)]} {
        fail "$::env($name) is missing"
    }
}
set mode $::env(CHECK_MODE)
if {$mode ni {func shift capture}} {
    fail "CHECK_MODE must be func, shift or capture, not $mode"
}

# LIBRARIES
# The lanes are read as their final netlists, so only the kit's cells and the memory have Liberty views.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# NETLISTS
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mekong_arc
set lanes [lsort [lmap cell [get_cells -filter "ref_name == arc_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
    fail "the top holds [llength $lanes] lanes, four were expected"
}

# PARASITICS
foreach corner {slow fast} {
    set upper [string toupper $corner]
    read_spef -corner $corner $::env(TOP_SPEF_$upper)
    foreach lane $lanes {
        read_spef -corner $corner -path $lane $::env(LANE_SPEF_$upper)
    }
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# FIGURES
# Every endpoint is reported. Only paths between registers and memories, the ones that cross the lane
# edges among them, decide: the port budgets follow the mean clock arrival, which the lanes' own registers
# shift in a flat reading, and are held to the top's budgets by sign-off.
proc path_slack {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return nan
    }
    return [sta::time_sta_ui [$path slack]]
}
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
set report [open $::env(CHECK_REPORT) w]
set faults 0
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set setup_total [total_negative_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set hold_total [total_negative_slack -min -corner $corner]
    set inner_setup [path_slack -path_delay max -corner $corner -from $starts -to $ends]
    set inner_hold [path_slack -path_delay min -corner $corner -from $starts -to $ends]
    puts $report [format "%-7s %-5s all endpoints:  setup_wns_ns %7.3f setup_tns_ns %9.3f hold_wns_ns %7.3f hold_tns_ns %9.3f" \
        $mode $corner $setup $setup_total $hold $hold_total]
    puts $report [format "%-7s %-5s register paths: setup_wns_ns %7.3f hold_wns_ns %7.3f" $mode $corner $inner_setup $inner_hold]
    if {$inner_setup eq "nan" || $inner_hold eq "nan" || $inner_setup < 0 || $inner_hold < 0} {
        incr faults
    }
    set stem [file rootname $::env(CHECK_REPORT)]
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 3 > ${stem}_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 > ${stem}_${corner}_hold.txt
    report_checks -path_delay min -corner $corner -from $starts -to $ends -group_path_count 5 -digits 3 \
        > ${stem}_${corner}_register_hold.txt
    report_checks -path_delay max -corner $corner -from $starts -to $ends -group_path_count 5 -digits 3 \
        > ${stem}_${corner}_register_setup.txt
}
close $report
set file [open $::env(CHECK_REPORT)]
puts [string trim [read $file]]
close $file
if {$faults} {
    fail "flat timing misses between registers in mode $mode"
}
puts "check_top_timing: PASS, mode $mode"
