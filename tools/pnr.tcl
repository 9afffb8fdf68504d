# Commands and options of the place-and-route tool that OpenROAD does not have. The layout scripts in
# flow/ call these procedures, so that they keep to OpenROAD's own commands and variables.

# Estimates of wires foretell extraction from the platform's extraction rules.
proc estimates_follow_extraction {} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Clock tree bounded in skew and slew (both in ns).
proc build_clock_tree {max_skew max_slew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# Timing repair that sizes and buffers but moves no placed cell.
proc repair_timing_in_place {args} {
    repair_timing {*}$args -skip_cell_moves
}

# Clock tree evened out on the routed design, with rerouting and extraction.
proc repair_routed_clock_tree {max_slew rules} {
    repair_clock_tree -max_slew $max_slew -extract_args "-ext_model_file $rules"
}
