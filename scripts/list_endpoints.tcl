proc fail {message} {
    puts "list_endpoints: FAIL, $message"
    exit 1
}
foreach name {SLACK_LIMIT LANE_FACTS TOP_FACTS TOP_NETLIST LANE_NETLIST SLOW_LIBS TOP_SPEF_SLOW LANE_SPEF_SLOW SDC_FILE ENDPOINT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {LANE_FACTS TOP_FACTS TOP_NETLIST LANE_NETLIST TOP_SPEF_SLOW LANE_SPEF_SLOW SDC_FILE} {
    if {![file isfile $::env($name)]} {
        fail "$::env($name) is missing"
    }
}
set limit $::env(SLACK_LIMIT)

# SIGN-OFF READING
# Each sign-off run lists every endpoint's worst setup, recovery and output check at the slow corner in
# functional mode, with its start point. Lane endpoints are kept by their names inside the lane.
proc read_facts {path level} {
    global signoff
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
        lassign $fields - - role - slack end start
        set key [list $level $end]
        if {![info exists signoff($key)] || $slack < [lindex $signoff($key) 0]} {
            set signoff($key) [list $slack $start $role]
        }
    }
    close $file
}
read_facts $::env(LANE_FACTS) lane
read_facts $::env(TOP_FACTS) top

# FLAT READING
# As the flat timing check reads the die: both levels' final netlists and each one's own parasitics, the
# top's constraints, propagated clocks. Recovery is checked as at sign-off.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mekong_arc
set lanes [lsort [lmap cell [get_cells -filter "ref_name == arc_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
    fail "the top holds [llength $lanes] lanes, four were expected"
}
read_spef $::env(TOP_SPEF_SLOW)
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF_SLOW)
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set ::sta_recovery_removal_checks_enabled 1

proc path_ends {path} {
    set end [get_full_name [$path pin]]
    set start [get_full_name [get_property $path startpoint]]
    return [list [sta::time_sta_ui [$path slack]] $end $start]
}

# A flat endpoint inside a lane counts once, at its worst lane.
proc flat_key {end} {
    if {[regexp {^u_lane[0-3]/(.*)$} $end -> inner] && [string first / $inner] >= 0} {
        return [list lane $inner]
    }
    return [list top $end]
}

proc note_flat {slack end start} {
    global flat
    set key [flat_key $end]
    if {![info exists flat($key)] || $slack < [lindex $flat($key) 0]} {
        set flat($key) [list $slack $start $end]
    }
}

foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    note_flat {*}[path_ends $path]
}

# Endpoints under the limit at sign-off alone get their flat reading too, where the die has that endpoint.
foreach key [array names signoff] {
    if {[lindex $signoff($key) 0] >= $limit || [info exists flat($key)]} continue
    lassign $key level end
    set pins {}
    if {$level eq "lane"} {
        foreach lane $lanes {
            lappend pins $lane/$end
        }
    } else {
        lappend pins $end
    }
    foreach pin $pins {
        set object [get_pins -quiet $pin]
        if {$object ne "" && [get_property $object is_hierarchical]} continue
        if {$object eq ""} {
            set object [get_ports -quiet $pin]
        }
        if {$object eq ""} continue
        foreach path [find_timing_paths -path_delay max -to $object -group_path_count 1] {
            note_flat {*}[path_ends $path]
        }
    }
}

# FAMILIES
# A family is the check, the register that starts it and where it ends: at the register of the same block,
# else at the block, or in the lanes where a top register reaches into them.
proc register_of {name} {
    regsub {^u_lane[0-3]/} $name {} name
    if {[string first / $name] >= 0} {
        set name [string range $name 0 [expr {[string last / $name] - 1}]]
    }
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}

proc block_of {register} {
    if {[regexp {^([^.]+)\.} $register -> block]} {
        return $block
    }
    return $register
}

proc family_of {level role start end start_is_flat} {
    set from [register_of $start]
    set to [register_of $end]
    set start_in_lane [regexp {^u_lane[0-3]/} $start]
    if {$level eq "lane" && !$start_is_flat} {
        set start_in_lane 1
    }
    set end_in_lane [expr {$level eq "lane" || [regexp {^u_lane[0-3]/} $end]}]
    if {!$start_in_lane && $end_in_lane} {
        return "$role: $from into the lanes"
    }
    if {$start_in_lane && !$end_in_lane} {
        return "$role: lane $from to [block_of $to]"
    }
    if {[block_of $from] eq [block_of $to]} {
        return "$role: $from to $to"
    }
    return "$role: $from to [block_of $to]"
}

set rows {}
foreach key [lsort -unique [concat [array names signoff] [array names flat]]] {
    lassign $key level end
    set signoff_slack ""
    set flat_slack ""
    set start ""
    set role ""
    if {[info exists signoff($key)]} {
        lassign $signoff($key) signoff_slack start role
    }
    if {[info exists flat($key)]} {
        lassign $flat($key) flat_slack flat_start flat_end
    }
    set worse [tcl::mathfunc::min {*}[concat $signoff_slack $flat_slack]]
    if {$worse >= $limit} continue
    set start_is_flat 0
    if {$flat_slack ne "" && ($signoff_slack eq "" || $flat_slack < $signoff_slack)} {
        set start $flat_start
        set start_is_flat 1
    }
    if {$role eq ""} {
        set role [expr {[string match */RESET_B $end] ? "recovery" : "setup"}]
    }
    set family "$level [family_of $level $role $start $end $start_is_flat]"
    lappend rows [list $family $worse $end $start $signoff_slack $flat_slack]
}

# REPORT
set rows [lsort -real -index 1 $rows]
set families {}
foreach row $rows {
    dict lappend families [lindex $row 0] $row
}
set report [open $::env(ENDPOINT_REPORT) w]
puts $report [format "# endpoints under %.3f ns of setup slack, the worse of sign-off and flat: %d in %d families" \
    $limit [llength $rows] [dict size $families]]
dict for {family members} $families {
    puts $report ""
    puts $report [format "%s (%d, worst %+.3f ns)" $family [llength $members] [lindex $members 0 1]]
    foreach row $members {
        lassign $row - - end start signoff_slack flat_slack
        set readings {}
        foreach slack [list $signoff_slack $flat_slack] {
            if {$slack eq ""} {
                lappend readings -
            } else {
                lappend readings [format %+.3f $slack]
            }
        }
        puts $report [format "  %-8s %-8s %s <- %s" {*}$readings $end $start]
    }
}
close $report
puts "list_endpoints: [llength $rows] endpoints in [dict size $families] families, written to $::env(ENDPOINT_REPORT)"
