source flow/common.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::units) / $::units}
}

# SCAN TWINS
# Each reset flop is later swapped for its scan twin, so the core is sized for the twins.
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# AREA
set cell_area 0.0
set scan_area 0.0
set flops 0
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend memories $inst
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [$db findMaster [dict get $scan_twins $name]]
        set scan_area [expr {$scan_area + [master_area $twin] - $area}]
        incr flops
    }
}
if {[llength $memories] != 4} {
    error "floorplan: expected 4 memories, found [llength $memories]"
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($units)}]
set memory_height [expr {[$memory_master getHeight] / double($units)}]
set macro_area [expr {4 * $memory_width * $memory_height}]

# DIE
# One row of memories sets the width. The height follows from the starting utilization over cells
# after the scan swap and the memories.
set site_width 0.48
set row_height 3.78
set halo $::env(MACRO_HALO)
set spacing $::env(MACRO_SPACING)
set gap $::env(MACRO_GAP)
set width [expr {4 * $memory_width + 2 * $spacing + $gap}]
set width [expr {ceil($width / $site_width) * $site_width}]
set total_area [expr {$cell_area + $scan_area + $macro_area}]
set height [expr {$total_area / ($::env(CORE_UTILIZATION) / 100.0) / $width}]
set height [expr {max($height, $memory_height + $halo + 20 * $row_height)}]
set height [expr {ceil($height / $row_height) * $row_height}]

# The outline is frozen once the top is built around it: a later netlist keeps the core height,
# and its starting utilization follows.
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
    set height $::env(CORE_HEIGHT)
}

# The margin keeps the rail vias clear of the pins at the die edge.
set margin_x 2.4
set margin_y 3.78
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site CoreSite \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# TRACKS
# Pitches on the cells' grid, which the kit's platform tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MEMORIES
# One row flush with the north core edge, pins facing south, two on each side of the centre gap.
set gap_west [expr {$margin_x + 2 * $memory_width + $spacing}]
set gap_east [expr {$gap_west + ($width - 4 * $memory_width - 2 * $spacing)}]
set memory_y [expr {$margin_y + $height - $memory_height}]
set lefts [list $margin_x [expr {$margin_x + $memory_width + $spacing}] $gap_east \
    [expr {$margin_x + $width - $memory_width}]]
foreach inst $memories x $lefts {
    place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
set west {}
set east {}
set north {}
set south {}
foreach port [get_ports *] {
    set name [get_name $port]
    switch -glob -- $name {
        halo_n_* { lappend north $name }
        halo_s_* { lappend south $name }
        out_* - stat_* - scan_out* { lappend east $name }
        default { lappend west $name }
    }
}

# Halo pins line up with the neighbour's across the channel: bit i of halo_s_out sits right above
# bit i of the next lane's halo_n_in, so the top can wire them straight.
set pin_pitch 0.48
set halo_pins [llength [get_ports {halo_s_out* halo_s_in*}]]
set halo_start [expr {round(($die_width / 2 - $halo_pins * $pin_pitch / 2) / $pin_pitch) * $pin_pitch}]
set bits [llength [get_ports halo_s_out*]]
for {set bit 0} {$bit < $bits} {incr bit} {
    set x_out [expr {$halo_start + 2 * $bit * $pin_pitch}]
    set x_in [expr {$x_out + $pin_pitch}]
    place_pin -pin_name "halo_s_out\[$bit\]" -layer Metal4 -location [list $x_out 0.5] -pin_size {0.2 1.0}
    place_pin -pin_name "halo_s_in\[$bit\]" -layer Metal4 -location [list $x_in 0.5] -pin_size {0.2 1.0}
    place_pin -pin_name "halo_n_in\[$bit\]" -layer Metal4 -location [list $x_out [expr {$die_height - 0.5}]] \
        -pin_size {0.2 1.0}
    place_pin -pin_name "halo_n_out\[$bit\]" -layer Metal4 -location [list $x_in [expr {$die_height - 0.5}]] \
        -pin_size {0.2 1.0}
}
if {$halo_start < $gap_west + 2 || $halo_start + $halo_pins * $pin_pitch > $gap_east - 2} {
    error "floorplan: the halo pins do not fit into the gap between the memories"
}

# West and east pins sit in the middle of the logic band under the memories.
set band_top [expr {$memory_y - $halo}]
proc edge_region {edge count band_top} {
    set span [expr {max(40.0, 1.2 * $count)}]
    set middle [expr {min($::die_height / 2, $band_top - $span / 2 - 5)}]
    format "%s:%.2f-%.2f" $edge [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]
}
set_io_pin_constraint -pin_names $west -region [edge_region left [llength $west] $band_top]
set_io_pin_constraint -pin_names $east -region [edge_region right [llength $east] $band_top]
place_pins -hor_layers Metal3 -ver_layers Metal4

# RECORD
set file [open $reports/floorplan_sizes.txt w]
puts $file [format "flops              %d" $flops]
puts $file [format "cell_area_um2      %.1f" $cell_area]
puts $file [format "scan_area_um2      %.1f" $scan_area]
puts $file [format "macro_area_um2     %.1f" $macro_area]
puts $file [format "core_um            %.2f x %.2f" $width $height]
puts $file [format "start_util_pct     %.1f" [expr {100 * $total_area / ($width * $height)}]]
close $file

stage_report floorplan
write_db $::env(ODB_OUT)
