source flow/common.tcl
source flow/top/channels.tcl
source flow/top/corners.tcl
load_design
# Estimates follow the extraction rules, so that repair sees the long top-level wires as extraction will.
estimates_follow_extraction
use_lef_resistance
estimate_parasitics -placement

# CLOCK TREES
# Leaves of eight sinks at most, for the kit's fanout limit. The lanes' clock pins count with the insertion
# delay of their views, so the pix_clk tree reaches each lane that much earlier than the top's flops.
# The cells are listed as in the lane. From the whole library, after a one-flop change of the netlist, the
# builder put a buf_4 at the root and a buf_1 on the trunk, which made the registers that the pixel reset's
# port budget counts from 0.77 ns later and failed that recovery path by 0.33 ns at 130 MHz.
set clock_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
# The root drives the trunk from the west pin into the middle of the die. Left to choose, the builder took an
# inv_4 there after a placement change, and the whole tree came 0.6 ns later (the top's flops at 2.79 against
# 2.12 ns at slow, which the pixel reset's recovery bound counts from), so the root is an inv_16.
# The levels between the root and the leaves are buf_16s. Left to choose, the builder ran the trunk through
# inv_4s, out 800 um east and back, after the lane's views and the top's netlist changed (five levels to
# the lanes' clock pins where three served): the pins at 1.09 ns and the top's flops at 2.70 ns at slow,
# against 0.48 and 1.83 ns with buf_16s.
build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW) -sink_clustering_size 8 -buf_list $clock_cells \
    -root_buf sg13g2_inv_16 -tree_buf sg13g2_buf_16
report_cts -out_file $reports/cts_tree.txt

# Port delays follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
# Both corners are loaded, so setup is repaired at slow and hold at fast as well as slow.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing_in_place -setup -skip_pin_swap
repair_timing_in_place -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement
repair_timing_in_place -setup -skip_pin_swap
repair_timing_in_place -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
clear_channels
optimize_mirroring
check_placement
estimate_parasitics -placement

# LANE CLOCK BALANCE
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(pix_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no pix_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
set file [open $reports/cts_lanes.txt w]
puts $file "corner lane pin_ns insertion_ns sinks_ns top_flops_ns"
foreach corner {slow fast} {
    set insertion [lane_insertion $corner]
    set flops [mean_clock_arrival pix_clk $corner]
    foreach lane [lsort [lmap cell [get_cells -filter "ref_name == arc_lane" *] { get_full_name $cell }]] {
        set at [arrival [get_pins $lane/clk] $corner]
        puts $file [format "%-5s %s %.3f %.3f %.3f %.3f" $corner $lane $at $insertion [expr {$at + $insertion}] $flops]
    }
}
close $file

# REPORTS
stage_report cts
corner_report cts

write_db $::env(ODB_OUT)
