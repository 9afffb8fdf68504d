source flow/common.tcl
source flow/top/corners.tcl
load_design
# Estimates follow the extraction rules, so that repair sees the long top-level wires as extraction will.
estimates_follow_extraction
use_lef_resistance
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# OUTPUTS
write_db $::env(ODB_OUT)
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

# PARASITICS
# The final DEF's extraction, final.spef, and its copies a corner (final_slow.spef and so on)
read_signoff_parasitics $results/final.def $results/final.spef

# REPORTS
stage_report final
corner_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
