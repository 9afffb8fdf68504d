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
set dbu [$block getDefUnits]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# LANE EDGE DIODES
# The lane's abstract carries no antenna values, so a net that crosses a lane's edge can break the antenna
# rule in the GDS while check_antennas passes. Each lane input gets a diode beside its pin, and each gate
# that a lane output drives gets one beside the gate.
set count 0
proc add_diode {net x y} {
    set name "lane_diode_$::count"
    incr ::count
    set inst [odb::dbInst_create $::block $::diode $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    return $inst
}

# The diodes of the halo pins go in the channels under the halo wires, where logic was kept out till now.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

set keepout [expr {round(12.0 * $dbu)}]
set lane_inputs 0
set gate_inputs 0
foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock]} continue
    set box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [lrange [$iterm getAvgXY] end-1 end] pin_x pin_y

        # Beside the pin, just outside the lane edge that it lies on: in the side keep-out or the channel.
        if {[$iterm isInputSignal]} {
            set edges [list \
                [list west [expr {$pin_x - [$box xMin]}]] [list east [expr {[$box xMax] - $pin_x}]] \
                [list north [expr {[$box yMax] - $pin_y}]] [list south [expr {$pin_y - [$box yMin]}]]]
            switch [lindex [lsort -integer -index 1 $edges] 0 0] {
                west {
                    set x [expr {[$box xMin] - $keepout - [$diode getWidth]}]
                    set y $pin_y
                }
                east {
                    set x [expr {[$box xMax] + $keepout}]
                    set y $pin_y
                }
                north {
                    set x $pin_x
                    set y [expr {[$box yMax] + [$diode getHeight]}]
                }
                south {
                    set x $pin_x
                    set y [expr {[$box yMin] - 2 * [$diode getHeight]}]
                }
            }
            add_diode $net $x $y
            incr lane_inputs
            continue
        }

        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock] || [$inst getMaster] eq $diode} continue
            lassign [$inst getLocation] x y
            add_diode $net $x $y
            incr gate_inputs
        }
    }
}

global_connect
detailed_placement
clear_channels
check_placement
estimate_parasitics -placement

stage_report diodes
set file [open $reports/diodes.txt a]
puts $file "lane_input_diodes  $lane_inputs"
puts $file "lane_load_diodes   $gate_inputs"
close $file
corner_report diodes

write_db $::env(ODB_OUT)
