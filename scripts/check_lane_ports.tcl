proc fail {message} {
    puts "check_lane_ports: FAIL, $message"
    exit 1
}
foreach name {PORTS_CORNER TOP_NETLIST LANE_NETLIST LIBS TOP_SPEF LANE_SPEF SDC_FILE PORTS_READING} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC_FILE} {
    if {![file isfile $::env($name)]} {
        fail "$::env($name) is missing"
    }
}
set corner $::env(PORTS_CORNER)
if {$corner ni {slow fast}} {
    fail "PORTS_CORNER must be slow or fast, not $corner"
}

# The top's port delays must already name its own reference registers, as in the flat timing check.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
if {[string match *at_mean_arrival* $constraints]} {
    fail "$::env(SDC_FILE) picks its reference registers itself, give the plain SDC of the grade at $corner"
}

# LIBRARIES, NETLISTS AND PARASITICS
define_corners $corner
foreach lib $::env(LIBS) {
    read_liberty -corner $corner $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mekong_arc
set lanes [lsort [lmap cell [get_cells -filter "ref_name == arc_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
    fail "the top holds [llength $lanes] lanes, four were expected"
}
read_spef -corner $corner $::env(TOP_SPEF)
foreach lane $lanes {
    read_spef -corner $corner -path $lane $::env(LANE_SPEF)
}

# CONSTRAINTS
# The sign-off's timer takes the clock at an output delay's reference pin as at a launch, late for setup
# and early for hold, where this timer takes it early for setup and late for hold. The top's output
# delays with a reference pin are therefore set again after the clocks, as plain delays less that pin's
# latency. The top's clocks must rise at 0 for this.
if {[regexp -line {^create_clock .*-waveform} $constraints]} {
    fail "$::env(SDC_FILE) gives a clock a waveform of its own"
}
set referenced {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set kept {}
set moved {}
foreach line [split $constraints \n] {
    if {[regexp $referenced $line -> value clock side reference port]} {
        if {![string is double -strict $value]} {
            fail "unparsed output delay in $::env(SDC_FILE): $line"
        }
        lappend moved [list $value $clock $side $reference $port]
    } elseif {[string match *-reference_pin* $line] && ![string match "set_input_delay *" $line]} {
        fail "unparsed line with a reference pin in $::env(SDC_FILE): $line"
    } else {
        lappend kept $line
    }
}
set plain_sdc [file rootname $::env(PORTS_READING)]_top.sdc
set file [open $plain_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $plain_sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# The sign-off credits no reconvergence on a path against a port delay's reference, and the lane's budgets
# were set without it, so the top's required times are read without it too.
sta::set_crpr_enabled 0

# TIMES AT A PIN
# The timer prints one line a clock edge, "(CLOCK EDGE) r MIN:MAX f MIN:MAX", with --- for a transition
# that has no time. Returns {CLOCK EDGE} {RISE_MIN RISE_MAX FALL_MIN FALL_MAX} pairs.
proc clock_times {command pin} {
    with_output_to_variable text [list $command -digits 6 $pin]
    set found {}
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\((\S+ [v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> source rise_min rise_max fall_min fall_max]} {
            fail "unparsed line from $command at [get_full_name $pin]: $line"
        }
        foreach value [list $rise_min $rise_max $fall_min $fall_max] {
            if {$value ne "---" && ![string is double -strict $value]} {
                fail "unparsed time '$value' from $command at [get_full_name $pin]"
            }
        }
        dict set found $source [list $rise_min $rise_max $fall_min $fall_max]
    }
    return $found
}

# The times of both transitions at a data pin, as {TIME EDGE SIDE} with SIDE early or late. The lane's
# budgets are set against the rising edge of pix_clk alone, so a time from any other clock edge fails.
proc pin_times {command pin} {
    set found {}
    dict for {source values} [clock_times $command $pin] {
        foreach value $values edge {rise rise fall fall} side {early late early late} {
            if {$value eq "---"} {
                continue
            }
            if {$source ne "pix_clk ^"} {
                fail "[get_full_name $pin] is timed from $source, which the lane's budgets do not cover"
            }
            lappend found [list $value $edge $side]
        }
    }
    return $found
}

# The latest (pick max) or earliest (pick min) of the times on one side, as {TIME EDGE}, or nothing.
proc extreme {times side pick} {
    set best {}
    foreach item $times {
        lassign $item value edge which
        if {$which eq $side && (![llength $best] || ($pick eq "max" ? $value > [lindex $best 0] : $value < [lindex $best 0]))} {
            set best [list $value $edge]
        }
    }
    return $best
}

proc ns {seconds} {
    format %.6f [sta::time_sta_ui $seconds]
}

proc format_time {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.6f $value]
}

# TOP OUTPUT DELAYS
# Every reference latency is read before the first delay is set, since each new delay times the die again.
set latencies {}
foreach item $moved {
    lassign $item value clock side reference port
    set pin [get_pins -quiet $reference]
    if {$pin eq "" || [get_ports -quiet $port] eq ""} {
        fail "output delay of $port against $reference: no such port or pin"
    }
    if {![dict exists $latencies $reference $clock]} {
        set times [clock_times report_arrival $pin]
        if {![dict exists $times "$clock ^"]} {
            fail "$reference has no arrival of the rising edge of $clock"
        }
        lassign [dict get $times "$clock ^"] early late
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "$reference has no rising clock at the rising edge of $clock"
        }
        dict set latencies $reference $clock [list $early $late]
    }
}
set folded {}
foreach item $moved {
    lassign $item value clock side reference port
    lassign [dict get $latencies $reference $clock] early late
    set latency [expr {$side eq "max" ? $late : $early}]
    set_output_delay [expr {$value - $latency}] -clock [get_clocks $clock] -$side -add_delay [get_ports $port]
    dict set folded $port $side [list $latency $value]
}

set out [open $::env(PORTS_READING) w]
puts $out "corner\t$corner"

# REFERENCE
# The lane's budgets count from the mean clock arrival at its registers, memories and clock gates left out
# as in the sign-off's constraints. The sign-off's timer takes the reference register's clock as at a
# launch, late in a setup check and early in a hold check, so both means are written.
set registers [all_registers -rise_clock [get_clocks pix_clk] -edge_triggered -clock_pins]
foreach lane $lanes {
    set count 0
    set early_sum 0.0
    set late_sum 0.0
    foreach pin $registers {
        if {[string first $lane/ [get_full_name $pin]] != 0} {
            continue
        }
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
            continue
        }
        set times [clock_times report_arrival $pin]
        if {![dict exists $times "pix_clk ^"]} {
            fail "[get_full_name $pin] has no arrival of the rising edge of pix_clk"
        }
        lassign [dict get $times "pix_clk ^"] early late
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "[get_full_name $pin] has no rising clock at the rising edge of pix_clk"
        }
        incr count
        set early_sum [expr {$early_sum + $early}]
        set late_sum [expr {$late_sum + $late}]
    }
    if {$count == 0} {
        fail "$lane has no register clocked by pix_clk"
    }
    puts $out [format "reference\t%s\t%d\t%.6f\t%.6f" $lane $count [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
}

# PATH BEHIND A TIME
# The worst path through a lane leaf at the transition of its time, split there. An input's far end is the
# top's startpoint, a register's clock pin or a top port. An output's far end is the top's endpoint with its
# clock arrival and the library's setup or hold time, or a top port with its reference latency and output
# delay. Cell and wire delay are summed over the top's side of the leaf. Returns {KIND FAR CLOCK CELL WIRE
# LIBRARY TIME FIRST}: TIME is the path's own time at the leaf and FIRST the arrival at an input's
# startpoint. A register's clock arrival is left empty here and filled in later.
proc path_behind {leaf edge side direction} {
    set ends [find_timing_paths -${edge}_through $leaf -path_delay $side -group_path_count 1]
    if {[llength $ends] != 1} {
        fail "no $side path through [get_full_name $leaf] at a $edge"
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set names [lmap point $points { get_full_name [get_property $point pin] }]
    set at [lsearch -exact $names [get_full_name $leaf]]
    if {$at < 0} {
        fail "the $side path through [get_full_name $leaf] does not list it"
    }
    set segment [expr {$direction eq "input" ? [lrange $points 0 $at] : [lrange $points $at end]}]
    set cell 0.0
    set wire 0.0
    foreach from [lrange $segment 0 end-1] to [lrange $segment 1 end] {
        set delay [expr {[get_property $to arrival] - [get_property $from arrival]}]
        set from_pin [get_property $from pin]
        set to_pin [get_property $to pin]
        if {![$from_pin is_top_level_port] && ![$to_pin is_top_level_port]
            && [get_property $from_pin direction] eq "input" && [get_property $to_pin direction] eq "output"
            && [get_full_name [get_property $from_pin instance]] eq [get_full_name [get_property $to_pin instance]]} {
            set cell [expr {$cell + $delay}]
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    set library -
    set first -
    if {$direction eq "input"} {
        set start [get_property [lindex $points 0] pin]
        set first [get_property [lindex $points 0] arrival]
        set time [get_property [lindex $points $at] arrival]
        set far [get_full_name $start]
        if {[$start is_top_level_port]} {
            set kind port
            set clock $first
        } else {
            set kind register
            set clocks [lmap pin [get_pins -of_objects [get_property $start instance]] { expr {[sta::is_clock $pin] ? $pin : [continue]} }]
            if {[llength $clocks] != 1} {
                fail "$far starts the path through [get_full_name $leaf] and has [llength $clocks] clock pins"
            }
            set far [get_full_name [lindex $clocks 0]]
            set clock {}
        }
    } else {
        set finish [get_property [lindex $points end] pin]
        set far [get_full_name $finish]
        set time [get_property [lindex $points $at] required]
        if {[$finish is_top_level_port]} {
            if {![dict exists $::folded $far $side]} {
                fail "the $side path through [get_full_name $leaf] ends at $far, which has no output delay against a reference pin"
            }
            set kind port
            lassign [dict get $::folded $far $side] clock library
        } else {
            set kind register
            set clock [ns [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
            set library [ns [$end margin]]
        }
    }
    return [list $kind $far $clock $cell $wire $library $time $first]
}

# LANE PINS
# A lane pin is a hierarchical pin, which the timer gives no time of its own. An input is read at the
# lane's own loads that a check reaches (its port buffer, not an antenna diode), an output at the lane's
# own driver, so the lane's wire between its pin and that cell counts on the top's side.
# Inputs give their latest and earliest arrival of the transitions that a check takes (rst_n's fall reaches
# no check), outputs their setup and hold required times.
set rows {}
set candidates {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set port [string range [get_full_name $pin] [string length $lane/] end]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            fail "[get_full_name $pin] is $direction"
        }
        set net [get_nets -quiet -of_objects $pin]
        set inside {}
        if {$net ne ""} {
            set leaves [expr {$direction eq "input" ? [sta::net_load_pins $net] : [sta::net_driver_pins $net]}]
            set inside [lmap leaf $leaves { expr {[string first $lane/ [get_full_name $leaf]] == 0 ? $leaf : [continue]} }]
        }
        set kind untimed
        set names {}
        set latest {}
        set earliest {}
        if {![llength $inside]} {
            set kind open
        } elseif {[lsearch [lmap leaf $inside { sta::is_clock $leaf }] 1] >= 0} {
            set kind clock
        } elseif {$direction eq "input"} {
            foreach leaf $inside {
                set needed [lmap item [pin_times report_required $leaf] { lrange $item 1 2 }]
                if {![llength $needed]} {
                    continue
                }
                set times [lmap item [pin_times report_arrival $leaf] { expr {[lrange $item 1 2] in $needed ? $item : [continue]} }]
                set late [extreme $times late max]
                set early [extreme $times early min]
                if {[llength $late] && (![llength $latest] || [lindex $late 0] > [lindex $latest 0])} {
                    set latest [list {*}$late $leaf]
                }
                if {[llength $early] && (![llength $earliest] || [lindex $early 0] < [lindex $earliest 0])} {
                    set earliest [list {*}$early $leaf]
                }
                lappend names [get_full_name $leaf]
            }
        } else {
            if {[llength $inside] != 1} {
                fail "[get_full_name $pin] has [llength $inside] drivers inside the lane"
            }
            foreach load [sta::net_load_pins $net] {
                if {[string first $lane/ [get_full_name $load]] == 0 && [llength [pin_times report_required $load]]} {
                    fail "[get_full_name $pin] also drives [get_full_name $load] inside the lane"
                }
            }
            set leaf [lindex $inside 0]
            set times [pin_times report_required $leaf]
            set latest [extreme $times late min]
            set earliest [extreme $times early max]
            if {[llength $latest]} {
                lappend latest $leaf
            }
            if {[llength $earliest]} {
                lappend earliest $leaf
            }
            set names [list [get_full_name $leaf]]
        }
        set setup [format_time [lindex $latest 0]]
        set hold [format_time [lindex $earliest 0]]
        if {$kind eq "untimed" && [llength $latest] && [llength $earliest]} {
            set kind timed
            set bus [regsub {\[[0-9]+\]$} $port ""]
            dict lappend candidates [list $lane $bus setup $direction] [list $port {*}$latest max]
            dict lappend candidates [list $lane $bus hold $direction] [list $port {*}$earliest min]
        }
        lappend rows "pin\t$lane\t$port\t$direction\t$kind\t$setup\t$hold\t[expr {[llength $names] ? [join $names ,] : "-"}]"
    }
}

# PATHS
# The path is found at the pins of each bus with its latest or earliest time, which are its worst pins
# against the one budget that a bus has. A search through a pin drops the arrivals that every other read
# takes, and the next read would time the whole die again, so the paths are found once every time is read,
# and the clock arrivals at their starting registers once every path is found. The timer gives wrong
# paths after 1,023 searches in a session.
set wanted {}
dict for {key items} $candidates {
    lassign $key lane bus check direction
    set pick [expr {($direction eq "input") == ($check eq "setup") ? "max" : "min"}]
    set worst [tcl::mathfunc::$pick {*}[lmap item $items { lindex $item 1 }]]
    foreach item $items {
        lassign $item port value edge leaf side
        if {$value == $worst} {
            lappend wanted [list $lane $port $check $edge $leaf $side $direction]
        }
    }
}
if {[llength $wanted] > 1000} {
    fail "[llength $wanted] paths are wanted, more than the timer can search in one session"
}
set found {}
foreach item $wanted {
    lassign $item lane port check edge leaf side direction
    lappend found [list $lane $port $check $side {*}[path_behind $leaf $edge $side $direction]]
}
set paths {}
foreach item $found {
    lassign $item lane port check side kind far clock cell wire library time first
    if {$clock eq ""} {
        set times [clock_times report_arrival [get_pins $far]]
        if {![dict exists $times "pix_clk ^"]} {
            fail "$far starts the $check path into $lane/$port and has no arrival of the rising edge of pix_clk"
        }
        set clock [lindex [dict get $times "pix_clk ^"] [expr {$side eq "max" ? 1 : 0}]]
        if {![string is double -strict $clock]} {
            fail "$far starts the $check path into $lane/$port and has no rising clock"
        }
        set cell [expr {$cell + $first - $clock}]
    }
    lappend paths [join [list path $lane $port $check $kind $far [format %.6f $clock] [format %.6f $cell] \
        [format %.6f $wire] $library [format %.6f $time]] \t]
}

foreach row [concat $rows $paths] {
    puts $out $row
}
puts $out "end\t[llength $rows]"
close $out
puts "check_lane_ports: read [llength $lanes] lanes at $corner"
