proc fail {message} {
    puts "correlate_timing: FAIL, $message"
    exit 1
}
foreach name {CORR_READING CORR_PATHS CORR_OUT SDC_FILE SLOW_LIBS FAST_LIBS SPEF_SLOW SPEF_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set reading $::env(CORR_READING)

# LIBRARIES AND LAYOUT
# The flow reading is that of the final stages: the level's database with both corners in one session.
# The flat reading is that of the flat timing check: both netlists, the lanes by their own parasitics.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
if {$reading eq "flow"} {
    read_db $::env(CORR_ODB)
    set lanes {}
} elseif {$reading eq "flat"} {
    read_verilog $::env(LANE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design mekong_arc
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == arc_lane" *] { get_full_name $cell }]]
    if {[llength $lanes] != 4} {
        fail "the top holds [llength $lanes] lanes, four were expected"
    }
} else {
    fail "unknown reading $reading"
}
foreach corner {slow fast} {
    set upper [string toupper $corner]
    read_spef -corner $corner $::env(SPEF_$upper)
    foreach lane $lanes {
        read_spef -corner $corner -path $lane $::env(LANE_SPEF_$upper)
    }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# PATHS
# Each line of the path list names a check, a corner, a level and the start and end as the sign-off printed
# them. A lane's path is read in every lane of the flat design, and the worst is kept.
proc objects {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} {
        return [list end $cells]
    }
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
        return [list end $ports]
    }
    set pins [get_pins -quiet $pattern]
    if {[llength $pins]} {
        return [list through $pins]
    }
    return {}
}

# A lane's port is a pin of its instance in the flat design, which no path starts or ends at: the path is
# then read through it, so the flat reading gives the whole path across the lane's edge.
proc endpoint_option {side found} {
    lassign $found kind objects
    if {$kind eq "through"} {
        return [list -through $objects]
    }
    return [list $side $objects]
}

proc slack_of {check corner args} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        return ""
    }
    return [list [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] \
        [format %.4f [sta::time_sta_ui [$path slack]]]]
}

set out [open $::env(CORR_OUT) w]
set file [open $::env(CORR_PATHS)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line check corner level start end
    if {$check ni {setup hold} || $corner ni {slow fast} || $end eq ""} {
        fail "unreadable path line '$line'"
    }
    set prefixes [expr {$level eq "arc_lane" && $reading eq "flat" ? [lmap lane $lanes { string cat $lane / }] : {""}}]
    set worst ""
    foreach prefix $prefixes {
        set from [objects $prefix$start]
        set to [objects $prefix$end]
        if {![llength $from] || ![llength $to]} {
            fail "$prefix$start or $prefix$end is not in the design"
        }
        # The top ties some lane inputs (the north halo of the north lane, the south halo of the south
        # one), so a lane path from such a port exists only in the other lanes.
        set result [slack_of $check $corner {*}[endpoint_option -from $from] {*}[endpoint_option -to $to]]
        if {$result eq ""} {
            continue
        }
        if {$worst eq "" || [lindex $result 2] < [lindex $worst 2]} {
            set worst $result
        }
    }
    if {$worst eq ""} {
        fail "no $check path from $start to $end in $reading"
    }
    puts $out "same $check $corner $level [lindex $worst 2] [lindex $worst 0] [lindex $worst 1]"
}
close $file

# Each reading's own worst path over the whole design.
foreach check {setup hold} corner {slow fast} {
    set result [slack_of $check $corner]
    puts $out "own $check $corner all [lindex $result 2] [lindex $result 0] [lindex $result 1]"
}
close $out
puts "correlate_timing: done, $reading"
