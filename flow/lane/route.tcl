source flow/common.tcl
source flow/lane/corners.tcl
set ::clock_tree_built 1
load_design
estimates_follow_extraction

# GLOBAL ROUTE
# Lower layers are held back for pin access, which keeps the detailed router's passes short.
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# TIMING ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# DECAP
# The rows are first filled with decap cells, with the narrowest fill cells in gaps that no decap
# fits, since the filler stops on a gap that it cannot fill. The fill cells are then taken out, and
# decap cells evenly along the rows, until the given share of the free row space is left, so the
# Metal1 under the removed ones stays open to the router. The final stage fills what is left.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($units) / $units}]
}
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
    }
}
set free_area [expr {$row_area - $used_area}]
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
set decaps {}
set decap_area 0.0
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        set master [$inst getMaster]
        if {[string match sg13g2_fill_* [$master getName]]} {
            odb::dbInst_destroy $inst
            continue
        }
        lappend decaps $inst
        set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
    }
}
set keep [expr {min(1.0, $::env(DECAP_SHARE_PCT) / 100.0 * $free_area / $decap_area)}]
set kept_area 0.0
set index 0
foreach inst $decaps {
    set master [$inst getMaster]
    if {floor(($index + 1) * $keep) == floor($index * $keep)} {
        odb::dbInst_destroy $inst
    } else {
        set kept_area [expr {$kept_area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
    }
    incr index
}
global_connect
check_placement

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt
set_thread_count $::env(NUM_CORES)

# ROUTED REPAIR
use_lef_resistance
repair_signoff_rounds route $::env(REPAIR_ROUNDS) $::env(REPAIR_SETUP_MARGIN) $::env(REPAIR_HOLD_MARGIN)
set antenna_count [check_antennas -report_file $reports/route_antennas.txt]
detailed_route -check_only -output_drc $reports/route_drc_check.rpt

# REPORTS
stage_report route
set file [open $reports/route.txt a]
puts $file [format "row_area_um2    %.1f" $row_area]
puts $file [format "free_area_um2   %.1f (row area less cells before decap)" $free_area]
puts $file [format "decap_full_um2  %.1f (decap in every gap)" $decap_area]
puts $file [format "decap_area_um2  %.1f (%.1f%% of the free area)" $kept_area [expr {100 * $kept_area / $free_area}]]
puts $file [format "antenna_nets    %d" $antenna_count]
set drc_file [open $reports/route_drc_check.rpt]
puts $file [format "router_drc      %d" [regexp -all {violation type} [read $drc_file]]]
close $drc_file
close $file
corner_report route

write_db $::env(ODB_OUT)
write_def $results/route.def
