source flow/common.tcl
source flow/top/channels.tcl
source flow/top/corners.tcl
load_design
# Estimates follow the extraction rules, so that repair sees the long top-level wires as extraction will.
estimates_follow_extraction
use_lef_resistance
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set units [$block getDefUnits]

# LAYERS
# Signals stay on Metal2 to TopMetal1, and TopMetal2 carries only the grid. Metal2 is kept light, since
# crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
set routed {}
foreach corner {slow fast} {
    lappend routed [format "%-5s routed_setup_wns_ns   %.3f" $corner [worst_slack -max -corner $corner]]
    lappend routed [format "%-5s routed_hold_wns_ns    %.3f" $corner [worst_slack -min -corner $corner]]
}

# REPAIR
global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing_in_place -setup -skip_pin_swap -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing_in_place -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
clear_channels
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
clear_channels
global_route -end_incremental
check_placement

# DECAP
# Decap goes in before detailed routing, where it stays clear of the kit's Metal1 spacing rule, and fills
# the set share of the row space that cells leave free. Each cell's weight is its area.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $units / $units}]
}
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
}
set free_area [expr {$row_area - $used_area}]
set decap_cells {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
    set master [[ord::get_db] findMaster $name]
    lappend decap_cells $name [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD -vsrc $::env(RESULTS_DIR)/VDD.vsrc
insert_decap -target_cap [expr {$::env(DECAP_SHARE) * $free_area}] -cells $decap_cells -net VDD
global_connect

set decap_area 0.0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
        set master [$inst getMaster]
        set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
    }
}
check_placement

# REPORTS
estimate_parasitics -global_routing
stage_report global_route
set file [open $reports/global_route.txt a]
puts $file [join $routed \n]
foreach corner {slow fast} {
    puts $file [format "%-5s repaired_setup_wns_ns %.3f" $corner [worst_slack -max -corner $corner]]
    puts $file [format "%-5s repaired_hold_wns_ns  %.3f" $corner [worst_slack -min -corner $corner]]
}
puts $file [format "free_row_area_um2  %.0f" $free_area]
puts $file [format "decap_area_um2     %.0f" $decap_area]
puts $file [format "decap_share_pct    %.1f" [expr {100 * $decap_area / $free_area}]]
close $file
corner_report global_route

write_db $::env(ODB_OUT)
