source flow/common.tcl

load_design

# PORTS
# Every port that switches gets a buffer of its own. test_mode is held by case analysis in the flow's
# constraints, which buffer_ports skips, so it gets one by hand.
buffer_ports -inputs -outputs
set test_net [get_full_name [get_nets -of_objects [get_ports test_mode]]]
insert_buffer -buffer_cell sg13g2_buf_2 -net $test_net -buffer_name test_mode_buffer -net_name test_mode_buffered

# RESET STAGES AT THEIR PORTS
# The pixel reset synchronizers' first stages and both flops of hresetn's pixel-clock synchronizer are
# placed at their ports and locked there through legalization, because each port's input delay counts
# inside its bound (7.69 - 5.0 = 2.69 ns from hresetn). The west and north strips' second stages are left to
# the placer, which pulls each to its loads.
proc instances_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc place_near {label pin_box insts} {
    set block [ord::get_db_block]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }

    # Nearest row segment with room for the flops side by side
    set best ""
    set best_distance ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} continue
        set site [[$row getSite] getWidth]
        set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $row $x [$box yMin]]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "place_global: no row near $label"
    }

    lassign $best row x y
    set dbu [$block getDefUnits]
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        puts [format "place_global: %s locked at %.2f %.2f, %.1f um from %s" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}] $label]
        incr x [[$inst getMaster] getWidth]
    }
}

proc place_at_port {port insts} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "place_global: port $port is missing"
    }
    place_near "port $port" [[lindex [$bterm getBPins] 0] getBBox] $insts
}

proc place_at_macro_pin {macro pin insts} {
    set inst [[ord::get_db_block] findInst $macro]
    if {$inst eq "NULL"} {
        error "place_global: $macro is missing"
    }
    place_near "$macro/$pin" [[$inst findITerm $pin] getBBox] $insts
}

# The seven pixel reset synchronizers' first stages stand together at the pin, and each lane's second stage
# at the lane's rst_n pin, so that the release path to the lane's flops starts at its boundary, where the
# lane's budget counts from.
set pixel_resets {u_pix_reset_west u_pix_reset_north u_pix_reset_east u_lane0_reset u_lane1_reset u_lane2_reset u_lane3_reset}
set first_stages {}
foreach reset $pixel_resets {
    set stage [instances_named "^${reset}\\.first_stage(\\$|$)"]
    if {[llength $stage] != 1} {
        error "place_global: expected one flop $reset.first_stage, found [llength $stage]"
    }
    lappend first_stages {*}$stage
}
set host_stages [concat [instances_named {^u_host_reset_pix\.first_stage(\$|$)}] \
    [instances_named {^u_host_reset_pix\.second_stage(\$|$)}]]
if {[llength $host_stages] != 2} {
    error "place_global: expected the two flops of u_host_reset_pix, found [llength $host_stages]"
}
# The east strip's second stage stands at the pin with the first stages. Its recovery bound from the pin is
# one period less the input delay and the tree's latency at the reference register (about 1.1 ns of route at
# 7.69 ns), which no row of the east strip is within, and the channels between the lanes hold no logic.
# Left to the placer it went 2.5 mm into a channel and read +0.11 ns. Its release to the east strip has a
# whole period from the flop.
set east_stage [instances_named {^u_pix_reset_east\.second_stage(\$|$)}]
if {[llength $east_stage] != 1} {
    error "place_global: expected one flop u_pix_reset_east.second_stage, found [llength $east_stage]"
}
place_at_port pix_rst_n [concat $first_stages $east_stage]
place_at_port hresetn $host_stages

for {set lane 0} {$lane < 4} {incr lane} {
    set lane_stage [instances_named "^u_lane${lane}_reset\\.second_stage(\\$|$)"]
    if {[llength $lane_stage] != 1} {
        error "place_global: expected one flop u_lane${lane}_reset.second_stage, found [llength $lane_stage]"
    }
    place_at_macro_pin u_lane$lane rst_n $lane_stage
}

# GLOBAL PLACEMENT
# The cells fill a small part of the strips, so a moderate density keeps each group near its ports and lanes.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

stage_report place_global

write_db $::env(ODB_OUT)
