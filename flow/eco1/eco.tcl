source flow/common.tcl
source flow/top/corners.tcl
source $::env(PNR_ECO_HOOKS)
load_design
estimates_follow_extraction
use_lef_resistance
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set units [$block getDefUnits]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# TIMING BEFORE
# From the released extraction of the start database.
set before {}
foreach corner {slow fast} {
    read_spef -corner $corner [file dirname $::env(ODB_IN)]/final_$corner.spef
}
foreach corner {slow fast} {
    dict set before $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# NEW LOGIC
# Each counter is cleared from a root gate that takes exec_write and, on pin B, the counter's address term.
# clear_all = (address == 7'h08) & cfg_wdata[1] is ORed into that term, so the roots, their buffer trees
# and the 80 counter gates stay as built.
# Rows: name, master, anchor (an instance, an earlier row or a point in um), pins, output pin and net.
# Inputs that a row leaves out stay on the tie-low net.
# cfg_wdata[1] is taken from the first buffer of the lanes' copy, 1.7 ns ahead of the copy at the decode.
# Framing, drop and align lie on the east edge, so clear_all crosses the die in the channel between lanes
# 1 and 2, through a spare inverter about every millimetre.
set cells {
    {control_n      sg13g2_nand2_2 _07164_      {A _02687_ B _02677_}                  Y eco1_control_n}
    {wdata_n        sg13g2_inv_2   rebuffer1364 {A net1361}                            Y eco1_wdata_n}
    {clear_all      sg13g2_nor2_2  control_n    {A eco1_control_n B eco1_wdata_n}      Y eco1_clear_all}
    {miss_select    sg13g2_mux2_1  remap8406    {S eco1_clear_all A0 net10468}         X eco1_miss_select_n}
    {line_select    sg13g2_mux2_1  _08130_      {S eco1_clear_all A0 net10473}         X eco1_line_select_n}
    {repeater_1     sg13g2_inv_2   {300 1432}   {A eco1_clear_all}                     Y eco1_clear_all_n1}
    {repeater_2     sg13g2_inv_2   {1100 1432}  {A eco1_clear_all_n1}                  Y eco1_clear_all_2}
    {repeater_3     sg13g2_inv_2   {2200 1432}  {A eco1_clear_all_2}                   Y eco1_clear_all_n3}
    {framing_select sg13g2_nand2_2 remap7179    {A net10438 B eco1_clear_all_n3}       Y eco1_framing_select}
    {align_select   sg13g2_mux2_1  _08294_      {S eco1_clear_all_n3 A1 net10475}      X eco1_align_select_n}
    {drop_select    sg13g2_mux2_1  _08188_      {S eco1_clear_all_n3 A1 net10756}      X eco1_drop_select_n}
}

# Root pin, the net that it leaves and the net that it takes. The east edge takes the inverted crossing,
# which saves the last inverter on the tightest paths: framing's root reads the address term positive
# and gets a NAND of the inverted copies, the others keep their term gated by a mux.
set rewires {
    {remap7179 B _02689_  eco1_framing_select}
    {_08130_   B net10473 eco1_line_select_n}
    {remap8406 B net10468 eco1_miss_select_n}
    {_08188_   B net10756 eco1_drop_select_n}
    {_08200_   B net10756 eco1_drop_select_n}
    {_08294_   B net10475 eco1_align_select_n}
}

# SPARE CELLS
# A spare is free while every input is on its group's tie-low net and its output is open.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+$} [$inst getName]]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
                set open 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc anchor_place {anchor} {
    if {[llength $anchor] == 2} {
        return $anchor
    }
    if {[dict exists $::used $anchor]} {
        return [center [dict get $::used $anchor]]
    }
    set inst [$::block findInst $anchor]
    if {$inst eq "NULL"} {
        error "eco1: anchor $anchor is not in the design"
    }
    return [center $inst]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# EDITS
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental

set used {}
set placed {}
set touched {}
foreach row $cells {
    lassign $row name master anchor pins output net_name
    lassign [anchor_place $anchor] anchor_x anchor_y
    set best ""
    set best_distance inf
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        lassign [center $inst] x y
        set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no free $master is left for $name"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set used $name $best
    $best setDoNotTouch 0
    foreach {pin net_name_in} $pins {
        set iterm [$best findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect [find_net $net_name_in]
        lappend touched [$tie getName] $net_name_in
    }
    [$best findITerm $output] connect [find_net $net_name]
    lappend touched $net_name
    lappend placed [list $name [$best getName] $master $best_distance $anchor]
}

foreach row $rewires {
    lassign $row inst_name pin old new
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $old} {
        error "eco1: $inst_name/$pin is not on $old"
    }
    $iterm disconnect
    $iterm connect [$block findNet $new]
    lappend touched $old $new
}
set touched [lsort -unique $touched]

# ROUTING
# The crossing is driven by the spares' small inverters, so its wires keep five times the usual spacing,
# which takes most of the coupling off them.
create_ndr -name eco1_crossing -spacing *5
foreach name {eco1_clear_all eco1_clear_all_n1 eco1_clear_all_2 eco1_clear_all_n3} {
    assign_ndr -ndr eco1_crossing -net $name
}

# Only the nets whose connections changed lose their wires.
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# A diode or repeater against antennas would add a cell, so the router mends them in metal only.
set_thread_count $::env(ROUTE_THREADS)
route_in_metal -output_drc $reports/eco1_drc.rpt -verbose 1
set drc_file [open $reports/eco1_drc.rpt]
set router_drc [regexp -all {violation type} [read $drc_file]]
close $drc_file
set antenna_nets [check_antennas -report_file $reports/eco1_antennas.rpt]

# OUTPUTS
# Written as the top's final stage writes them, the database and DEF ahead of extraction.
write_db $::env(ODB_OUT)
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

extract_parasitics -ext_model_file $rules
foreach corner {slow fast} {
    write_spef $results/final_$corner.spef
    read_spef -corner $corner $results/final_$corner.spef
}

# REPORTS
stage_report eco1
corner_report eco1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.txt

set counters {}
foreach inst [$block getInsts] {
    if {[regexp {^u_pix_regs\.(framing|line|miss|drop|align)_count\\?\[\d+\\?\]\$_DFF_PP0_$} [$inst getName] -> counter]} {
        dict lappend counters $counter [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/D]
    }
}
set new_nets [get_nets eco1_*]

# The spares in use are no longer spare capacity.
set file [open $results/spares_used.txt w]
foreach entry $placed {
    puts $file [lindex $entry 1]
}
close $file

set file [open $reports/eco1.txt a]
puts $file "router_drc      $router_drc"
puts $file "antenna_nets    $antenna_nets"
puts $file ""
puts $file "cells"
foreach entry $placed {
    lassign $entry name inst master distance anchor
    regexp {^spare_(\d+)_} $inst -> group
    puts $file [format "  %-15s %-12s %-15s group %-3s %7.1f um from %s" $name $inst $master $group $distance $anchor]
}
puts $file ""
puts $file "touched_nets    [llength $touched] (connections changed, wires removed and routed again)"
foreach name $touched {
    puts $file "  $name"
}
puts $file ""
puts $file "new paths       setup and hold slack in ns through the new nets to each counter"
foreach corner {slow fast} {
    dict for {counter pins} $counters {
        set setup [find_timing_paths -through $new_nets -to $pins -path_delay max -corner $corner]
        set hold [find_timing_paths -through $new_nets -to $pins -path_delay min -corner $corner]
        set start [get_full_name [get_property [lindex $setup 0] startpoint]]
        puts $file [format "  %-5s %-8s %-5d setup %7.3f  hold %7.3f  from %s" $corner $counter [llength $pins] \
            [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack] $start]
    }
    report_checks -through $new_nets -path_delay max -corner $corner -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 3 > $reports/eco1_new_setup_$corner.txt
    report_checks -through $new_nets -path_delay min -corner $corner -group_path_count 5 -digits 3 \
        > $reports/eco1_new_hold_$corner.txt
}
puts $file ""
puts $file "design          setup and hold WNS in ns, before and after"
foreach corner {slow fast} {
    lassign [dict get $before $corner] setup hold
    puts $file [format "  %-5s setup %7.3f %7.3f  hold %7.3f %7.3f" $corner $setup [worst_slack -max -corner $corner] \
        $hold [worst_slack -min -corner $corner]]
}
close $file
