source flow/common.tcl
source flow/top/corners.tcl
source flow/top/lane_antennas.tcl
load_design
lane_pin_gates
# Estimates follow the extraction rules, so that repair sees the long top-level wires as extraction will.
estimates_follow_extraction
use_lef_resistance
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# DETAILED ROUTE
# The router alone may take more threads when the machine is free.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/detailed_route_drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)

# ANTENNAS
# Any left after the router's own cure get diodes and a second pass over the touched nets.
set antenna_nets [check_antennas -report_file $reports/detailed_route_antennas.rpt]
if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $reports/detailed_route_drc.rpt -verbose 1
    set_thread_count $::env(NUM_CORES)
}
set antenna_left [check_antennas -report_file $reports/detailed_route_antennas.rpt]

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# REPORTS
set file [open $reports/detailed_route.txt w]
puts $file "antenna_nets_first_pass  $antenna_nets"
puts $file "antenna_nets             $antenna_left"
close $file

write_db $::env(ODB_OUT)
