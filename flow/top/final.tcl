source flow/common.tcl
source flow/top/corners.tcl
load_design
# Estimates follow the extraction rules, so that repair sees the long top-level wires as extraction will.
estimates_follow_extraction
use_lef_resistance
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(ODB_OUT)
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

# PARASITICS
# The kit's rules hold a single model, so the slow and the fast corner share one extraction and differ by
# their libraries.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $results/final_$corner.spef
    read_spef -corner $corner $results/final_$corner.spef
}

# REPORTS
stage_report final
corner_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
