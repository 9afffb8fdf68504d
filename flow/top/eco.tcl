source flow/common.tcl
source flow/top/corners.tcl
load_design
estimates_follow_extraction
use_lef_resistance
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# FILLERS OUT
# Repair needs the free sites back; the fillers go in again at the end.
remove_fillers

# RESET REMOVAL IN SHIFT MODE
# In shift mode the port reset passes the bypassed synchronizer and is timed as an input of pix_clk, so
# its release reaches the synchronizer's flops ahead of the 2.3 ns clock tree and misses removal at the
# fast corner. A delay cell before those two reset pins alone gives it the time; the functional mode
# bounds this path only by its maximum delay.
set reset_loads [get_pins {u_pix_reset.first_stage$_DFF_PN0_/RESET_B u_pix_reset.second_stage$_DFF_PN0_/RESET_B}]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_loads \
    -buffer_name eco_reset_delay -net_name eco_reset_delayed
detailed_placement

# CLOCK PIN SLEW
# A few leaf nets of pix_clk end at 153 ps of slew at the typical corner, over its 150 ps.
repair_routed_clock_tree $::env(ECO_CLOCK_SLEW) $rules

# ROUTED REPAIR
# Slew on the long read nets of the register port and the last setup misses of its read mux, repaired
# on extracted wires and routed again.
repair_routed_design $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $rules

# FILLERS IN
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# REPORTS
extract_parasitics -ext_model_file $rules
stage_report eco
corner_report eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
set file [open $reports/eco.txt a]
puts $file "antenna_nets    [check_antennas]"
close $file

write_db $::env(ODB_OUT)
