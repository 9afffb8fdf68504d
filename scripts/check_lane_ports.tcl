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
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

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

# The earliest and latest times of both transitions at a data pin. The lane's budgets are set against
# the rising edge of pix_clk alone, so a time from any other clock edge fails.
proc pin_times {command pin} {
    set early {}
    set late {}
    dict for {source values} [clock_times $command $pin] {
        foreach value $values side {early late early late} {
            if {$value eq "---"} {
                continue
            }
            if {$source ne "pix_clk ^"} {
                fail "[get_full_name $pin] is timed from $source, which the lane's budgets do not cover"
            }
            lappend $side $value
        }
    }
    return [list $early $late]
}

proc extreme {values pick} {
    if {![llength $values]} {
        return -
    }
    return [format %.6f [tcl::mathfunc::$pick {*}$values]]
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

# LANE PINS
# A lane pin is a hierarchical pin, which the timer gives no time of its own. An input is read at the
# lane's own loads that a check reaches (its port buffer, not an antenna diode), an output at the lane's
# own driver, so the lane's wire between its pin and that cell counts on the top's side.
# Inputs give their latest and earliest arrival, outputs their setup and hold required times.
set written 0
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
        set setup -
        set hold -
        set names {}
        if {![llength $inside]} {
            set kind open
        } elseif {[lsearch [lmap leaf $inside { sta::is_clock $leaf }] 1] >= 0} {
            set kind clock
        } elseif {$direction eq "input"} {
            set early {}
            set late {}
            foreach leaf $inside {
                lassign [pin_times report_required $leaf] needed_early needed_late
                if {![llength $needed_early] && ![llength $needed_late]} {
                    continue
                }
                lassign [pin_times report_arrival $leaf] leaf_early leaf_late
                lappend early {*}$leaf_early
                lappend late {*}$leaf_late
                lappend names [get_full_name $leaf]
            }
            set setup [extreme $late max]
            set hold [extreme $early min]
        } else {
            if {[llength $inside] != 1} {
                fail "[get_full_name $pin] has [llength $inside] drivers inside the lane"
            }
            foreach load [sta::net_load_pins $net] {
                if {[string first $lane/ [get_full_name $load]] == 0 && [llength [join [pin_times report_required $load]]]} {
                    fail "[get_full_name $pin] also drives [get_full_name $load] inside the lane"
                }
            }
            lassign [pin_times report_required [lindex $inside 0]] needed_early needed_late
            set setup [extreme $needed_late min]
            set hold [extreme $needed_early max]
            set names [list [get_full_name [lindex $inside 0]]]
        }
        if {$kind eq "untimed" && $setup ne "-" && $hold ne "-"} {
            set kind timed
        }
        puts $out "pin\t$lane\t$port\t$direction\t$kind\t$setup\t$hold\t[expr {[llength $names] ? [join $names ,] : "-"}]"
        incr written
    }
}
puts $out "end\t$written"
close $out
puts "check_lane_ports: read [llength $lanes] lanes at $corner"
