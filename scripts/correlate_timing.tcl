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
# Each line of the path list names a check, a corner, a level, a kind and the start and end as the sign-off
# printed them. A lane's path is read in every lane of the flat design, one line each.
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

# A register path is named by the pins of the sign-off's timing facts: the launching pin (Q, or a memory's
# data output) and the checked pin (D or SCD), which tell apart the paths that meet at one flop.
proc register_options {start end} {
    set from [get_pins -quiet [string map {[ \\[ ] \\]} $start]]
    set to [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
    if {[llength $from] != 1 || [llength $to] != 1} {
        fail "$start or $end is not one pin of the design"
    }
    return [list -from [get_cells -of_objects $from] -through $from -to $to]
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

# Registers and memories of one lane, or of the whole design for the flow's reading of a level.
proc register_pins {prefix kind} {
    set pins [all_registers -$kind]
    if {$prefix eq ""} {
        return $pins
    }
    return [lmap pin $pins { expr {[string first $prefix [get_full_name $pin]] == 0 ? $pin : [continue]} }]
}

proc result_line {kind check corner level instance result} {
    lassign $result start end slack
    return "$kind $check $corner $level $instance $slack $start $end"
}

set out [open $::env(CORR_OUT) w]
set file [open $::env(CORR_PATHS)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line check corner level kind start end
    if {$check ni {setup hold} || $corner ni {slow fast} || $kind ni {register worst} || $end eq ""} {
        fail "unreadable path line '$line'"
    }
    set per_lane [expr {$level eq "arc_lane" && $reading eq "flat"}]
    set prefixes [expr {$per_lane ? [lmap lane $lanes { string cat $lane / }] : {""}}]
    foreach prefix $prefixes {
        set instance [expr {$per_lane ? [string trimright $prefix /] : "-"}]
        if {$kind eq "register"} {
            set result [slack_of $check $corner {*}[register_options $prefix$start $prefix$end]]
            if {$result eq ""} {
                fail "no $check path from $prefix$start to $prefix$end in $reading"
            }
            puts $out [result_line same $check $corner $level $instance $result]
            set own [slack_of $check $corner -from [register_pins $prefix clock_pins] -to [register_pins $prefix data_pins]]
            if {$own eq ""} {
                fail "no $check path between the registers of ${prefix}arc_lane in $reading"
            }
            puts $out [result_line own_register $check $corner $level $instance $own]
            continue
        }
        set from [objects $prefix$start]
        set to [objects $prefix$end]
        if {![llength $from] || ![llength $to]} {
            fail "$prefix$start or $prefix$end is not in the design"
        }
        set result [slack_of $check $corner {*}[endpoint_option -from $from] {*}[endpoint_option -to $to]]
        if {$result eq ""} {
            fail "no $check path from $prefix$start to $prefix$end in $reading"
        }
        puts $out [result_line same $check $corner $level $instance $result]
    }
}
close $file

# Each reading's own worst path over the whole design.
foreach check {setup hold} corner {slow fast} {
    set result [slack_of $check $corner]
    puts $out [result_line own $check $corner all - $result]
}
close $out
puts "correlate_timing: done, $reading"
