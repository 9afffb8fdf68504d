source flow/common.tcl
source flow/top/channels.tcl

load_design

# CHANNELS
# Wires that run east to west between the lanes need repeaters on the way, so the channel blockages
# become soft, except over the halo wires, which fill every Metal4 track there.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo_x {}
set lane [$block findInst u_lane0]
foreach iterm [$lane getITerms] {
    if {[string match halo_* [[$iterm getMTerm] getName]]} {
        lappend halo_x [lindex [$iterm getAvgXY] 1]
    }
}
set window_x0 [expr {[tcl::mathfunc::min {*}$halo_x] / double($dbu) - $::env(HALO_WINDOW_MARGIN)}]
set window_x1 [expr {[tcl::mathfunc::max {*}$halo_x] / double($dbu) + $::env(HALO_WINDOW_MARGIN)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    odb::dbBlockage_destroy $blockage
    create_blockage -soft -region [list $x0 $y0 $window_x0 $y1]
    create_blockage -region [list $window_x0 $y0 $window_x1 $y1]
    create_blockage -soft -region [list $window_x1 $y0 $x1 $y1]
}

# LEGALIZATION
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# RESET TREES
# Setup repair strings long chains of buffers along the synchronized resets, which fan out over the whole
# ring of strips, and then misses recovery on them. The buffers behind each reset synchronizer's bypass
# mux are taken out, so that repair_design builds a plain fanout tree, and setup is repaired again.
proc buffers_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                lappend found [$inst getName]
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}
set reset_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {reset.*\.(second_)?stage} [$inst getName]]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
        set mux [$load getInst]
        if {![string match sg13g2_mux2* [[$mux getMaster] getName]]} continue
        lappend reset_buffers {*}[buffers_behind [[$mux findITerm X] getNet]]
    }
}
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}
puts "place_detail: [llength $reset_buffers] buffers taken off the reset trees"
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement
clear_channels
optimize_mirroring
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
stage_report place_detail
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 2 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def
write_verilog [file rootname $::env(ODB_OUT)].v
