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
set db [ord::get_db]
set units [$block getDefUnits]
set share [expr {$::env(SPARE_AREA_PCT) / 100.0}]
set reach $::env(SPARE_REACH)

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::units) / $::units}
}

# CELL AREA
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match sg13g2_sdf* [$master getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
}
set target_area [expr {$share * $cell_area}]

# GROUP SITES
# The top's flops lie in strips around the lanes. Sites are picked at the flop farthest from any site
# until every flop is within the reach.
proc nearest {sites x y} {
    set best inf
    foreach site $sites {
        lassign $site site_x site_y
        set best [expr {min($best, hypot($site_x - $x, $site_y - $y))}]
    }
    return $best
}
set sites [list [lindex $flops 0]]
while 1 {
    set worst 0.0
    set worst_at {}
    foreach location $flops {
        lassign $location x y
        set distance [nearest $sites $x $y]
        if {$distance > $worst} {
            set worst $distance
            set worst_at $location
        }
    }
    if {$worst <= 0.9 * $reach} break
    lappend sites $worst_at
}

# GROUP CONTENTS
# The budget leaves no room for a flop in every group, so the groups hold gates: a base set, then further
# gates in turn up to the target area. Tie cells count with the group.
set base {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_a21oi_1}
set extra {sg13g2_o21ai_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_and2_1}
set tie_low [$db findMaster sg13g2_tielo]
set group_goal [expr {$target_area / [llength $sites]}]

proc cell_list {base extra goal} {
    set cells $base
    set area [expr {2 * [master_area $::tie_low]}]
    foreach name $cells {
        set area [expr {$area + [master_area [$::db findMaster $name]]}]
    }
    set next 0
    while {$area < $goal} {
        set name [lindex $extra [expr {$next % [llength $extra]}]]
        lappend cells $name
        set area [expr {$area + [master_area [$::db findMaster $name]]}]
        incr next
    }
    return $cells
}
set group_cells [cell_list $base $extra $group_goal]

# GROUPS
# Inputs are tied low in sets of eight, the fanout limit.
set spare_area 0.0
set group 0
set spares {}
proc add_cell {name master x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $inst setPlacementStatus PLACED
    set ::spare_area [expr {$::spare_area + [master_area $master]}]
    lappend ::spares $inst
    return $inst
}
foreach site $sites {
    lassign $site x y
    set prefix spare_$group
    set ties 0
    set tie_load 8
    set index 0
    foreach name $group_cells {
        set master [$db findMaster $name]
        set inst [add_cell ${prefix}_$index $master $x $y]
        incr index
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {$tie_load == 8} {
                set tie_inst [add_cell ${prefix}_tielo$ties $tie_low $x $y]
                set tie_net [odb::dbNet_create $block ${prefix}_low$ties]
                [$tie_inst findITerm L_LO] connect $tie_net
                incr ties
                set tie_load 0
            }
            [$inst findITerm [$mterm getName]] connect $tie_net
            incr tie_load
        }
    }
    incr group
}
global_connect

foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

detailed_placement
clear_channels
check_placement

# REACH CHECK
# Measured from the legalized cells of the groups.
set placed {}
foreach inst $spares {
    lassign [$inst getLocation] x y
    lappend placed [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
set farthest 0.0
foreach location $flops {
    lassign $location x y
    set farthest [expr {max($farthest, [nearest $placed $x $y])}]
}
if {$farthest > $reach} {
    error "spares: a flop lies [format %.1f $farthest] um from the nearest group, over $reach um"
}

estimate_parasitics -placement
stage_report spares
set file [open $reports/spares.txt a]
puts $file [format "spare_groups    %d" $group]
puts $file [format "group_cells     %s" $group_cells]
puts $file [format "spare_area_um2  %.1f" $spare_area]
puts $file [format "spare_pct       %.2f of %.1f um2 cell area" [expr {100 * $spare_area / $cell_area}] $cell_area]
puts $file [format "farthest_flop_um %.1f" $farthest]
close $file
corner_report spares

write_db $::env(ODB_OUT)
