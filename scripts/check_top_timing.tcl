proc fail {message} {
    puts "check_top_timing: FAIL, $message"
    exit 1
}
foreach name {CHECK_MODE CHECK_CORNER TOP_NETLIST LANE_NETLIST LIBS TOP_SPEF LANE_SPEF SDC_FILE CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC_FILE} {
    if {![file isfile $::env($name)]} {
        fail "$::env($name) is missing"
    }
}
set mode $::env(CHECK_MODE)
if {$mode ni {func shift capture}} {
    fail "CHECK_MODE must be func, shift or capture, not $mode"
}
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
    fail "CHECK_CORNER must be slow or fast, not $corner"
}

# The port delays must already name their reference registers. Read flat, the source SDC would pick them
# from a mean over the lanes' registers too, which the sign-off never sees.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
if {[string match *at_mean_arrival* $constraints]} {
    fail "$::env(SDC_FILE) picks its reference registers itself, give the plain SDC of mode $mode at $corner"
}

# LIBRARIES
# The lanes are read as their final netlists, so only the kit's cells and the memory have Liberty views.
# Each corner has a session of its own, because its port delays count from a register of its own.
define_corners $corner
foreach lib $::env(LIBS) {
    read_liberty -corner $corner $lib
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
read_spef -corner $corner $::env(TOP_SPEF)
foreach lane $lanes {
    read_spef -corner $corner -path $lane $::env(LANE_SPEF)
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# FIGURES
proc path_slack {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return nan
    }
    return [sta::time_sta_ui [$path slack]]
}
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
set setup [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold [worst_slack -min]
set hold_total [total_negative_slack -min]
set inner_setup [path_slack -path_delay max -from $starts -to $ends]
set inner_hold [path_slack -path_delay min -from $starts -to $ends]

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-7s %-5s all endpoints:  setup_wns_ns %7.3f setup_tns_ns %9.3f hold_wns_ns %7.3f hold_tns_ns %9.3f" \
    $mode $corner $setup $setup_total $hold $hold_total]
puts $report [format "%-7s %-5s register paths: setup_wns_ns %7.3f hold_wns_ns %7.3f" $mode $corner $inner_setup $inner_hold]
close $report
set stem [file rootname $::env(CHECK_REPORT)]
report_checks -path_delay max -group_path_count 5 -digits 3 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > ${stem}_hold.txt
report_checks -path_delay min -from $starts -to $ends -group_path_count 5 -digits 3 > ${stem}_register_hold.txt
report_checks -path_delay max -from $starts -to $ends -group_path_count 5 -digits 3 > ${stem}_register_setup.txt

set file [open $::env(CHECK_REPORT)]
puts [string trim [read $file]]
close $file
if {$inner_setup eq "nan" || $inner_hold eq "nan" || $inner_setup < 0 || $inner_hold < 0} {
    fail "flat timing misses between registers in mode $mode at $corner"
}
if {$setup < 0 || $hold < 0} {
    fail "flat timing misses at the ports in mode $mode at $corner"
}
puts "check_top_timing: PASS, mode $mode at $corner"
