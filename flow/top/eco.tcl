source flow/common.tcl
source flow/top/corners.tcl
source flow/top/lane_antennas.tcl
load_design
lane_pin_gates
estimates_follow_extraction
use_lef_resistance
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# FILLERS OUT
# Repair needs the free sites back, and the placer refuses to legalize around filler-class cells, which
# in the kit's LEF include the decap cells. The decap cells' places are kept, so that they go back where
# the routing was built around them; the fill cells go in again at the end.
set block [ord::get_db_block]
set decap_places {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]]} {
        lappend decap_places [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

# RESET REMOVAL IN SHIFT MODE
# In shift and capture the port reset passes the bypassed stages and is timed as an input of pix_clk, so its
# release can reach a synchronizer flop ahead of the clock tree and miss removal at the fast corner, while in
# the functional mode the same pin-to-clear path counts inside the port's recovery bound of one period at
# slow. Each flop gets its own delay cells before its reset pin, budgeted on its own path at both corners
# against the lane view of this release (sd1 adds about 0.08 ns at fast and 0.19 ns at slow, sd2 0.12 and
# 0.26 ns): the budgets and readings are in the run record of release 2.4. The first stages stand at the pin.
set reset_delays {
    u_pix_reset_west.first_stage   {sg13g2_dlygate4sd1_1}
    u_pix_reset_north.first_stage  {sg13g2_dlygate4sd1_1}
    u_pix_reset_east.first_stage   {sg13g2_dlygate4sd1_1}
    u_lane0_reset.first_stage      {sg13g2_dlygate4sd1_1}
    u_lane1_reset.first_stage      {sg13g2_dlygate4sd1_1}
    u_lane2_reset.first_stage      {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
    u_lane3_reset.first_stage      {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
    u_pix_reset_west.second_stage  {sg13g2_dlygate4sd1_1}
    u_pix_reset_north.second_stage {sg13g2_dlygate4sd1_1}
    u_pix_reset_east.second_stage  {sg13g2_dlygate4sd1_1}
    u_lane1_reset.second_stage     {sg13g2_dlygate4sd1_1}
    u_lane2_reset.second_stage     {sg13g2_dlygate4sd2_1}
}
set reset_index 0
foreach {stage cells} $reset_delays {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp "^[string map {. \.} $stage](\\\$|\$)" [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "eco: expected one flop $stage with a reset pin, found [llength $found]"
    }
    foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins [get_pins "[lindex $found 0]/RESET_B"] \
            -buffer_name eco_reset_delay_$reset_index -net_name eco_reset_delayed_$reset_index
        incr reset_index
    }
}
detailed_placement

# CLOCK PIN SLEW
# A few leaf nets of pix_clk end at 153 ps of slew at the typical corner, over its 150 ps.
repair_routed_clock_tree $::env(ECO_CLOCK_SLEW) $rules

# CLOCK SINK SLEW
# The tree's repair does not reach a far sink of a leaf net, which read 0.19 ns at slow and 151 ps at the typical
# corner at sign-off. Each register clock pin over the bound at slow gets a buffer beside it, rerouted at once.
set sink_folder $::results/rounds
file mkdir $sink_folder
write_def $sink_folder/eco_clock_sinks.def
read_signoff_parasitics $sink_folder/eco_clock_sinks.def $sink_folder/eco_clock_sinks.spef
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_SINK_SLEW)} {
        lappend slow_sinks [get_full_name $pin]
    }
}
puts "eco: [llength $slow_sinks] register clock pins over $::env(ECO_SINK_SLEW) ns at slow: $slow_sinks"
if {[llength $slow_sinks] > 0} {
    global_route -start_incremental
    set sink_index 0
    foreach name $slow_sinks {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name] \
            -buffer_name eco_clock_sink_$sink_index -net_name eco_clock_sink_net_$sink_index
        incr sink_index
    }
    detailed_placement
    global_route -end_incremental
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $reports/eco_clock_sinks_drc.rpt
    set_thread_count $::env(NUM_CORES)
}

# ROUTED REPAIR
repair_signoff_rounds eco $::env(REPAIR_ROUNDS) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# DECAP BACK
# Each decap cell returns to its place unless a cell of the repair now overlaps it. Cells are swept row
# by row in x order.
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
set wanted {}
foreach place $decap_places {
    lassign $place name master x y orient
    dict lappend wanted $y [list $x [expr {$x + [$master getWidth]}] $place]
}
dict for {y decaps} $wanted {
    set taken [lsort -integer -index 0 [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]]
    set index 0
    set count [llength $taken]
    foreach decap [lsort -integer -index 0 $decaps] {
        lassign $decap left right place
        while {$index < $count && [lindex $taken $index 1] <= $left} {
            incr index
        }
        if {$index < $count && [lindex $taken $index 0] < $right} {
            incr dropped
            continue
        }
        lassign $place name master x y orient
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}

# FILLERS IN
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ROUTE AGAIN
# The repair routed with the decap cells out: the router mends any wire that now meets one.
detailed_route -output_drc $reports/eco_drc.rpt
set drc_file [open $reports/eco_drc.rpt]
set router_drc [regexp -all {violation type} [read $drc_file]]
close $drc_file

# REPORTS
write_def $results/rounds/eco_final.def
read_signoff_parasitics $results/rounds/eco_final.def $results/rounds/eco_final.spef
stage_report eco
corner_report eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
set file [open $reports/eco.txt a]
puts $file "antenna_nets    [check_antennas]"
puts $file "decap_restored  $restored of [llength $decap_places] ($dropped overlapped by repair cells)"
puts $file "router_drc      $router_drc"
close $file

write_db $::env(ODB_OUT)
