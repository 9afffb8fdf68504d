# CHANNELS
# The rows between the lanes carry the halo wires, repeaters, clock buffers, diodes, fill and decap, and no
# other logic. Global placement and the legalizations after the channel blockages go soft leave some logic
# there, so each stage that legalizes moves it out: the cells that may stay are locked, the channels are
# blocked hard for one legalization, and the blockages and locks are then taken back.
proc channel_boxes {} {
    set block [ord::get_db_block]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "arc_lane"} {
            set box [$inst getBBox]
            lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set lanes [lsort -integer -index 1 $lanes]
    set boxes {}
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        lassign [lindex $lanes [expr {$index - 1}]] x0 - x1 y0
        lassign [lindex $lanes $index] - y1
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    if {[llength $boxes] != 3} {
        error "channels: expected three channels between four lanes, found [llength $boxes]"
    }
    return $boxes
}

proc in_channel {inst boxes} {
    lassign [$inst getLocation] x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc clear_channels {} {
    set block [ord::get_db_block]
    set boxes [channel_boxes]
    set locked {}
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![in_channel $inst $boxes]} continue
        if {![string match spare_* [$inst getName]] && [regexp {^sg13g2_(buf|inv|dlygate|antenna|fill|decap)} [$master getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend logic [$inst getName]
        }
    }
    if {[llength $logic]} {
        set blockages {}
        foreach box $boxes {
            lappend blockages [odb::dbBlockage_create $block {*}$box]
        }
        detailed_placement
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set left {}
    foreach name $logic {
        if {[in_channel [$block findInst $name] $boxes]} {
            lappend left $name
        }
    }
    if {[llength $left]} {
        error "channels: [llength $left] cells still between the lanes, such as [lindex $left 0]"
    }
    puts "channels: [llength $logic] cells moved out from between the lanes"
}
