source flow/common.tcl
source flow/lane/corners.tcl
set ::clock_tree_built 1
load_design

# FILL
# Fill cells only: decap cells placed after routing break the Metal1 spacing rule.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# OUTPUTS
write_db $::env(ODB_OUT)
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

# PARASITICS
# The final DEF's extraction, final.spef, and its copies a corner (final_slow.spef and so on)
read_signoff_parasitics $results/final.def $results/final.spef

# REPORTS
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc area_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::units) / $::units}
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($units) / $units}]
}
set areas [dict create logic 0.0 spare 0.0 decap 0.0 fill 0.0 macro 0.0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_decap_* $name]} {
        set kind decap
    } elseif {[string match sg13g2_fill_* $name]} {
        set kind fill
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } else {
        set kind logic
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [area_of $inst]}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units) / $units}]
set cell_area [expr {[dict get $areas logic] + [dict get $areas spare]}]
set free_area [expr {$row_area - $cell_area}]

stage_report final
set file [open $reports/final.txt a]
dict for {kind area} $areas {
    puts $file [format "%-15s %.1f" ${kind}_area_um2 $area]
}
puts $file [format "spare_pct       %.2f" [expr {100 * [dict get $areas spare] / $cell_area}]]
puts $file [format "decap_pct       %.1f of %.1f um2 row space free after routing" \
    [expr {100 * [dict get $areas decap] / $free_area}] $free_area]
puts $file [format "final_util_pct  %.1f (cells and memories over the core, no decap or fill)" \
    [expr {100 * ($cell_area + [dict get $areas macro]) / $core_area}]]
close $file
corner_report final
write_clock_arrivals $reports/final_clock.txt
