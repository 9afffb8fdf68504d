source flow/common.tcl

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc to_um {value} { return [expr {$value / double($::dbu)}] }

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE SUPPLY PINS
# The top's straps follow the lanes' TopMetal1 pins, so their places come from u_lane0's abstract.
set lane [$block findInst u_lane0]
set lane_x [lindex [$lane getLocation] 0]
set lane_pins {}
foreach net {VDD VSS} {
    foreach mpin [[[$lane getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend lane_pins [list [expr {$lane_x + [$box xMin]}] [expr {$lane_x + [$box xMax]}] $net]
        }
    }
}
set lane_pins [lsort -integer -index 0 $lane_pins]
if {[llength $lane_pins] < 4} {
    error "pdn: u_lane0 has [llength $lane_pins] TopMetal1 supply pins, too few for a strap pattern"
}

lassign [lindex $lane_pins 0] first_x0 first_x1 first_net
lassign [lindex $lane_pins 1] second_x0 - second_net
lassign [lindex $lane_pins 2] third_x0
set pin_width [expr {$first_x1 - $first_x0}]
set pitch [expr {$third_x0 - $first_x0}]
set spacing [expr {$second_x0 - $first_x1}]
foreach pin $lane_pins previous [concat [list {}] [lrange $lane_pins 0 end-1]] {
    lassign $pin x0 x1 net
    if {$x1 - $x0 != $pin_width} {
        error "pdn: lane supply pins differ in width ([to_um [expr {$x1 - $x0}]] against [to_um $pin_width] um)"
    }
    if {$previous ne "" && $net eq [lindex $previous 2]} {
        error "pdn: lane supply pins do not alternate between VDD and VSS at x [to_um $x0] um"
    }
    if {($x0 - $first_x0) % $pitch ni [list 0 [expr {$second_x0 - $first_x0}]]} {
        error "pdn: lane supply pins are not on one pitch at x [to_um $x0] um"
    }
}

# STANDARD CELL GRID
# Metal1 rails, a Metal4 and Metal5 mesh, and TopMetal1 straps on the lanes' pattern. Over the lanes every
# layer gives way to the lanes' own pins. The mesh keeps cells at the strip edges, up to 95 um from a
# TopMetal1 strap, off long runs of Metal1 rail.
set core [$block getCoreArea]
set offset [expr {(($first_x0 + $first_x1) / 2 - [$core xMin]) % $pitch}]   ;# pdngen counts to the strap's centre line
define_pdn_grid -name core -voltage_domains CORE -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [to_um $pin_width] -pitch [to_um $pitch] \
    -spacing [to_um $spacing] -offset [to_um $offset]
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -pitch 25.0 -offset 12.5
add_pdn_stripe -grid core -layer Metal5 -width 4.0 -pitch 25.0 -offset 12.5
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}


pdngen

# HALO CROSSINGS
# The halo wires take every Metal4 track over the span of the halo pins where they cross the channels,
# so the strip grid's Metal4 straps and their via stacks give way there.
set halo_x {}
foreach iterm [$lane getITerms] {
    if {[string match halo_* [[$iterm getMTerm] getName]]} {
        lappend halo_x [lindex [$iterm getAvgXY] 1]
    }
}
set halo_x0 [expr {[tcl::mathfunc::min {*}$halo_x] - [um 5.0]}]
set halo_x1 [expr {[tcl::mathfunc::max {*}$halo_x] + [um 5.0]}]
set lane_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend lane_spans [list [$box yMin] [$box yMax]]
    }
}
set lane_spans [lsort -integer -index 0 $lane_spans]
set removed 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xMax] <= $halo_x0 || [$box xMin] >= $halo_x1} continue
            if {![$box isVia] && [[$box getTechLayer] getName] ne "Metal4"} continue
            set in_channel 0
            foreach below [lrange $lane_spans 0 end-1] above [lrange $lane_spans 1 end] {
                if {[$box yMin] >= [lindex $below 1] && [$box yMax] <= [lindex $above 0]} {
                    set in_channel 1
                }
            }
            if {$in_channel} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}

# TOPMETAL2
# pdngen draws TopMetal2 only in its preferred direction (east to west), so the straps, the collector bars,
# the TopMetal1 jumpers and the TopVia2 arrays that join them are drawn here. The lanes' own TopMetal2
# fill keeps clear of where these straps lie over them, so the strap width is shared with the lane's GDS.
set strap_width $::env(TM2_STRAP_WIDTH)
set bar_width 40.0
set bar_gap 5.0                 ;# TM2.bR: lines over 5 um wide that run side by side for over 50 um
set jumper_overlap 10.0

set top_layer [$tech findLayer TopMetal2]
set jumper_layer [$tech findLayer TopMetal1]
set core_x0 [expr {[$core xMin] + [um 1.0]}]
set core_x1 [expr {[$core xMax] - [um 1.0]}]
set north_edge [expr {[$core yMax] - [um 1.0]}]
set south_edge [expr {[$core yMin] + [um 1.0]}]
set bar [um $bar_width]
set gap [um $bar_gap]

# The outer bar of each edge belongs to the rail whose straps cross the inner one on TopMetal1.
dict set bars north VDD [list [expr {$north_edge - $bar}] $north_edge]
dict set bars north VSS [list [expr {$north_edge - 2 * $bar - $gap}] [expr {$north_edge - $bar - $gap}]]
dict set bars south VSS [list $south_edge [expr {$south_edge + $bar}]]
dict set bars south VDD [list [expr {$south_edge + $bar + $gap}] [expr {$south_edge + 2 * $bar + $gap}]]

set swire [dict create]
foreach net {VDD VSS} {
    dict set swire $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}

# TopMetal1 shapes of each net: the core grid's straps and the lanes' pins
set first [dict create]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $jumper_layer} continue
            dict lappend first $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "arc_lane"} continue
    lassign [$inst getLocation] origin_x origin_y
    foreach net {VDD VSS} {
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $jumper_layer} continue
                dict lappend first $net [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                    [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
            }
        }
    }
}

# strap columns: one for each distinct TopMetal1 column
set columns {}
dict for {net boxes} $first {
    foreach box $boxes {
        lassign $box x0 - x1
        if {$x1 - $x0 != $pin_width} continue
        lappend columns [list $x0 $x1 $net]
    }
}
set columns [lsort -unique $columns]

# Each strap lies over its column and reaches away from the nearest column of the other rail, so that the
# two straps of a pair keep the TM2.bR gap between them.
proc strap_span {column} {
    lassign $column x0 x1 net
    set middle [expr {($x0 + $x1) / 2}]
    set partner ""
    foreach other $::columns {
        lassign $other ox0 ox1 other_net
        if {$other_net eq $net} continue
        set distance [expr {($ox0 + $ox1) / 2 - $middle}]
        if {$partner eq "" || abs($distance) < abs($partner)} {
            set partner $distance
        }
    }
    set reach [expr {abs($partner) / 2 - $::gap / 2}]
    if {$reach < ($x1 - $x0) / 2} {
        error "pdn: TopMetal1 columns at [to_um $middle] um are too close for a TopMetal2 gap of [to_um $::gap] um"
    }
    if {$partner > 0} {
        return [list [expr {$middle + $reach - [um $::strap_width]}] [expr {$middle + $reach}]]
    }
    return [list [expr {$middle - $reach}] [expr {$middle - $reach + [um $::strap_width]}]]
}

# The strip grid's columns next to a lane have straps that reach away from their partner, towards the lane.
# A lane's TopMetal2 fill starts 3 um inside its outline and keeps clear only of the corridors of its own
# columns, and the kit asks 3 um from TopMetal2 to TopMetal2 fill (TM2Fil.c), so these straps end 1 um outside
# the outline. They still cover their column, and their TopVia2 arrays are those of a full strap.
set lanes_x0 ""
set lanes_x1 ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$lanes_x0 eq "" || [$box xMin] < $lanes_x0} { set lanes_x0 [$box xMin] }
    if {$lanes_x1 eq "" || [$box xMax] > $lanes_x1} { set lanes_x1 [$box xMax] }
}
set outline_clearance [um 1.0]
set clipped 0
proc clip_to_strip {column span} {
    lassign $column x0 x1
    lassign $span strap_x0 strap_x1
    if {$x1 <= $::lanes_x0 && $strap_x1 > $::lanes_x0 - $::outline_clearance} {
        set strap_x1 [expr {$::lanes_x0 - $::outline_clearance}]
    } elseif {$x0 >= $::lanes_x1 && $strap_x0 < $::lanes_x1 + $::outline_clearance} {
        set strap_x0 [expr {$::lanes_x1 + $::outline_clearance}]
    } else {
        return $span
    }
    if {$strap_x0 > $x0 || $strap_x1 < $x1} {
        error "pdn: the strap of the column at [to_um $x0] um can't cover it and keep [to_um $::outline_clearance] um off the lanes"
    }
    incr ::clipped
    return [list $strap_x0 $strap_x1]
}

set second [dict create]
lassign [dict get $bars north VSS] north_inner_y0 north_inner_y1
lassign [dict get $bars south VDD] south_inner_y0 south_inner_y1
lassign [dict get $bars north VDD] - north_outer_y1
lassign [dict get $bars south VSS] south_outer_y0
foreach column $columns {
    lassign $column x0 x1 net
    lassign [clip_to_strip $column [strap_span $column]] strap_x0 strap_x1
    if {$net eq "VDD"} {
        set strap [list $strap_x0 $south_inner_y0 $strap_x1 [expr {$north_inner_y0 - $gap}]]
        set jumper [list $x0 [expr {$north_inner_y0 - $gap - [um $jumper_overlap]}] $x1 $north_outer_y1]
    } else {
        set strap [list $strap_x0 [expr {$south_inner_y1 + $gap}] $strap_x1 $north_inner_y1]
        set jumper [list $x0 $south_outer_y0 $x1 [expr {$south_inner_y1 + $gap + [um $jumper_overlap]}]]
    }
    odb::dbSBox_create [dict get $swire $net] $top_layer {*}$strap STRIPE
    odb::dbSBox_create [dict get $swire $net] $jumper_layer {*}$jumper STRIPE
    dict lappend second $net $strap
    dict lappend first $net $jumper
}
foreach edge {north south} {
    foreach net {VDD VSS} {
        lassign [dict get $bars $edge $net] y0 y1
        set box [list $core_x0 $y0 $core_x1 $y1]
        odb::dbSBox_create [dict get $swire $net] $top_layer {*}$box STRIPE
        dict lappend second $net $box
    }
}

# CHANNEL BRIDGES
# The lanes' TopMetal1 pins end at the lane edges, so the channels between lanes get TopMetal1 pieces that
# carry each column across, and TopVia1 arrays where these cross the channel's Metal5 straps of their net.
# Without them the channel rows are fed along Metal5 from the strips alone.
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set lane_boxes [lsort -integer -index 1 $lane_boxes]
set via1_rule [$tech findViaGenerateRule viagen56]
set via1_cut [um 0.42]
set via1_space [um 0.42]
set via1_enclosure [um 0.42]
proc via1_array {width height} {
    upvar #0 vias vias block block tech tech via1_cut cut via1_space space via1_enclosure enclosure via1_rule rule
    set columns [expr {($width - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
    set rows [expr {($height - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
    set name "top_via1_${columns}x${rows}"
    if {![dict exists $vias $name]} {
        set via [odb::dbVia_create $block $name]
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer Metal5]
        $params setCutLayer [$tech findLayer TopVia1]
        $params setTopLayer [$tech findLayer TopMetal1]
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $space
        $params setYCutSpacing $space
        foreach side {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
            $params $side $enclosure
        }
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $via setViaGenerateRule $rule
        $via setViaParams $params
        dict set vias $name $via
    }
    return [dict get $vias $name]
}

set vias [dict create]
set bridge_count 0
set via1_count 0
set lane_clearance [um 2.0]         ;# TopMetal1 keeps clear of the lanes' obstruction
foreach below [lrange $lane_boxes 0 end-1] above [lrange $lane_boxes 1 end] {
    set channel_y0 [expr {[lindex $below 3] + $lane_clearance}]
    set channel_y1 [expr {[lindex $above 1] - $lane_clearance}]
    set straps [dict create]
    set via1_taken {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    if {[string match via5_6* [[$box getBlockVia] getName]]} {
                        lappend via1_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                if {[[$box getTechLayer] getName] ne "Metal5"} continue
                if {[$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1} {
                    dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach column $columns {
        lassign $column x0 x1 net
        set bridge [list $x0 $channel_y0 $x1 $channel_y1]
        odb::dbSBox_create [dict get $swire $net] $jumper_layer {*}$bridge STRIPE
        dict lappend first $net $bridge
        incr bridge_count
        if {![dict exists $straps $net]} continue
        foreach strap [dict get $straps $net] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx1 <= $x0 || $sx0 >= $x1} continue
            # The grid's own TopVia1 stays where pdngen drew one.
            set taken 0
            foreach other $via1_taken {
                lassign $other ox0 oy0 ox1 oy1
                if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $sy1 && $oy1 > $sy0} {
                    set taken 1
                }
            }
            if {$taken} continue
            set via [via1_array [expr {$x1 - $x0}] [expr {$sy1 - $sy0}]]
            odb::dbSBox_create [dict get $swire $net] $via [expr {($x0 + $x1) / 2 / 5 * 5}] \
                [expr {($sy0 + $sy1) / 2 / 5 * 5}] STRIPE
            incr via1_count
        }
    }
}

# TOPVIA2
# TopMetal1 pieces of one column are merged first, so that no two via arrays overlap.
proc merge_columns {boxes} {
    set merged {}
    set by_column [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        dict lappend by_column [list $x0 $x1] [list $y0 $y1]
    }
    dict for {column spans} $by_column {
        lassign $column x0 x1
        set spans [lsort -integer -index 0 $spans]
        lassign [lindex $spans 0] low high
        foreach span [lrange $spans 1 end] {
            lassign $span y0 y1
            if {$y0 <= $high} {
                set high [expr {max($high, $y1)}]
            } else {
                lappend merged [list $x0 $low $x1 $high]
                lassign $span low high
            }
        }
        lappend merged [list $x0 $low $x1 $high]
    }
    return $merged
}

set cut_layer [$tech findLayer TopVia2]
set cut [um 0.9]
set cut_space [um 1.06]
set enclosure [um 0.5]
# The platform's technology LEF names the TopVia2 rule viagen67, the kit's viaTop2Array.
set via_rule [$tech findViaGenerateRule viagen67]
if {$via_rule eq "NULL" || $via_rule eq ""} {
    set via_rule [$tech findViaGenerateRule viaTop2Array]
}
proc via_array {width height} {
    upvar #0 vias vias block block tech tech cut cut cut_space cut_space enclosure enclosure via_rule via_rule cut_layer cut_layer
    set columns [expr {($width - 2 * $enclosure - $cut) / ($cut + $cut_space) + 1}]
    set rows [expr {($height - 2 * $enclosure - $cut) / ($cut + $cut_space) + 1}]
    set name "top_via2_${columns}x${rows}"
    if {![dict exists $vias $name]} {
        set via [odb::dbVia_create $block $name]
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer TopMetal1]
        $params setCutLayer $cut_layer
        $params setTopLayer [$tech findLayer TopMetal2]
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $cut_space
        $params setYCutSpacing $cut_space
        foreach side {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
            $params $side $enclosure
        }
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $via setViaGenerateRule $via_rule
        $via setViaParams $params
        dict set vias $name $via
    }
    return [dict get $vias $name]
}

# A column meets a strap and a bar where both overlap, so its overlaps are merged into one array each.
set via_count 0
set least [expr {2 * $enclosure + $cut}]
foreach net {VDD VSS} {
    foreach lower [merge_columns [dict get $first $net]] {
        lassign $lower lx0 ly0 lx1 ly1
        set overlaps {}
        foreach upper [dict get $second $net] {
            lassign $upper ux0 uy0 ux1 uy1
            set x0 [expr {max($lx0, $ux0)}]
            set y0 [expr {max($ly0, $uy0)}]
            set x1 [expr {min($lx1, $ux1)}]
            set y1 [expr {min($ly1, $uy1)}]
            if {$x1 - $x0 < $least || $y1 - $y0 < $least} continue
            lappend overlaps [list $x0 $y0 $x1 $y1]
        }
        foreach overlap [merge_columns $overlaps] {
            lassign $overlap x0 y0 x1 y1
            set via [via_array [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            set centre_x [expr {($x0 + $x1) / 2 / 5 * 5}]
            set centre_y [expr {($y0 + $y1) / 2 / 5 * 5}]
            odb::dbSBox_create [dict get $swire $net] $via $centre_x $centre_y STRIPE
            incr via_count
        }
    }
}

# TAPS
# Five taps a rail, alternately on the north and south bars, VDD with three at the north and VSS with three
# at the south. Each tap is a pin of the supply port, so the grid has terminals and the IR analysis its sources.
set tap_size [um 40.0]
set taps [open $::env(RESULTS_DIR)/taps.txt w]
set die [$block getDieArea]
set segment [expr {[$die dx] / 5}]
foreach net {VDD VSS} start {north south} {
    set port [odb::dbBTerm_create [$block findNet $net] $net]
    $port setIoType INOUT
    $port setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    set edge $start
    for {set index 0} {$index < 5} {incr index} {
        lassign [dict get $bars $edge $net] y0 y1
        set centre_x [expr {[$die xMin] + $segment * $index + $segment / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $top_layer [expr {$centre_x - $tap_size / 2}] [expr {$centre_y - $tap_size / 2}] \
            [expr {$centre_x + $tap_size / 2}] [expr {$centre_y + $tap_size / 2}]
        $pin setPlacementStatus FIRM
        puts $taps [format "%.2f, %.2f, %.1f, %s, %s" [to_um $centre_x] [to_um $centre_y] [to_um $tap_size] $net $edge]
        set edge [expr {$edge eq "north" ? "south" : "north"}]
    }
}
close $taps

set report [open $::env(REPORTS_DIR)/pdn.txt w]
puts $report "lane supply pins [to_um $pin_width] um wide, pitch [to_um $pitch] um"
puts $report "TopMetal2 straps $strap_width um over [llength $columns] columns, bars $bar_width um, gap $bar_gap um"
puts $report "strip straps narrowed to end [to_um $outline_clearance] um outside the lanes $clipped"
puts $report "TopVia2 arrays $via_count"
puts $report "channel bridges $bridge_count, TopVia1 arrays $via1_count"
puts $report "grid shapes taken out at the halo crossings $removed"
close $report

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(ODB_OUT)
