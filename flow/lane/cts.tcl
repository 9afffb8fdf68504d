source flow/common.tcl
source flow/lane/corners.tcl
load_design
estimate_parasitics -placement

# CLOCK TREE
# Leaves of eight sinks at most, for the kit's fanout limit, which binds clock nets too. The skew
# bound keeps the port registers near the mean arrival that the port budgets count from.
# The cells are listed because, from the whole library, the builder turned to a tree of buffers alone
# after a one-gate change of the netlist, and its insertion rose from 1.51 to 1.80 ns at slow, which the
# top's tree and its port budgets then had to carry. This list gives a tree of inverters and buffers again.
set clock_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW) -sink_clustering_size 8 -buf_list $clock_cells
report_cts -out_file $reports/cts_tree.txt

# Port delays follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SPARE FLOPS
set spare_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" spare_*]
set_dont_touch $spare_flops

# REPAIR
# Memory inputs hold for 0.83 to 0.88 ns at slow, far more than a flop, so hold is repaired at both
# corners with a margin that leaves room for routing, and delay cells are allowed.
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Shift mode is timed at sign-off too. Its chains run straight from Q to the next scan input, so
# hold is repaired there as well before the functional constraints are read back.
set ::env(SDC_MODE) shift
read_sdc $::env(SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
stage_report cts
corner_report cts

write_db $::env(ODB_OUT)
