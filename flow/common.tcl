set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# PLACE-AND-ROUTE HOOKS
# Commands of the place-and-route tool beyond OpenROAD's, wrapped in procedures.
source $::env(PNR_HOOKS)

# KIT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

proc load_design {} {
    read_db $::env(ODB_IN)
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# WIRE RESISTANCE
# The platform's estimate script (setRC.tcl) writes its per-unit-length values into the technology's
# layers and cuts, and extraction then reads them in place of the LEF's sheet and via resistances: a
# 4 mm top-level net came out at 2.1 kohm against 5.9 kohm from the LEF's values, which is what the
# sign-off extracts with. Stages that extract, or estimate from the extraction rules, call this first.
proc use_lef_resistance {} {
    set tech [ord::get_db_tech]
    set file [open $::env(TECH_LEF)]
    set layer ""
    set count 0
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
            set db_layer [$tech findLayer $layer]
            if {$db_layer eq "NULL"} {
                error "technology LEF layer $layer is not in the database"
            }
            $db_layer setResistance $value
            incr count
        }
    }
    close $file
    if {$count == 0} {
        error "no layer resistance found in $::env(TECH_LEF)"
    }
}

proc stage_report {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set cell_count 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cell_count
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set file [open $::reports/$stage.txt w]
    puts $file [format "die_um          %.2f x %.2f" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
    puts $file [format "core_um         %.2f x %.2f" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
    puts $file [format "cells           %d" $cell_count]
    puts $file [format "cell_area_um2   %.1f" $cell_area]
    puts $file [format "macro_area_um2  %.1f" $macro_area]
    puts $file [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $file [format "setup_wns_ns    %.3f" [worst_slack -max]]
    puts $file [format "setup_tns_ns    %.3f" [total_negative_slack -max]]
    puts $file [format "hold_wns_ns     %.3f" [worst_slack -min]]
    puts $file [format "hold_tns_ns     %.3f" [total_negative_slack -min]]
    close $file
}

# SIGN-OFF PARASITICS
# Routed timing reads the sign-off's own extractor on the DEF, and each corner the nominal file with its
# capacitance scaled as the sign-off scales it. The router's extraction reads more capacitance from the
# same rules, most on short nets.
proc read_signoff_parasitics {def spef} {
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set ::env(EXTRACT_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
    set root [file rootname $spef]
    if {[catch {exec {*}$::env(EXTRACT_RUN) >& $root.log} message]} {
        error "extraction of $def failed, see $root.log: $message"
    }
    set corners {}
    foreach entry $::env(RC_SCALES) {
        lassign [split $entry =] corner scale
        lappend corners --corner $corner=$scale=${root}_$corner.spef
    }
    exec {*}$::env(CORNER_SPEF_RUN) --nominal $spef {*}$corners
    foreach corner {slow fast} {
        read_spef -corner $corner ${root}_$corner.spef
    }

    # The port delays count from the mean clock arrival, which the helper takes when the constraints are
    # read, so they are read again on the new wires, as the sign-off reads them after its parasitics.
    read_sdc $::env(SDC_FILE)
}

# Limits that repair can mend. The memories' Liberty writes their outputs' capacitance limit in farads
# (6.4e-14), which the timer reads as picofarads, so pins of blocks are left out of the count.
proc limit_violations {} {
    set block [ord::get_db_block]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_fanout_violation_count]}]
    with_output_to_variable text {report_check_types -max_capacitance -violators}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/[^/\s]+\s.*VIOLATED} $line -> name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}

# ROUTED REPAIR ROUNDS
# Each round reads the sign-off's parasitics, repairs setup at slow, hold at fast and any broken limit
# without moving placed cells, and routes the touched nets again. The last extraction stays loaded.
proc repair_signoff_rounds {stage rounds setup_margin hold_margin} {
    set folder $::results/rounds
    file mkdir $folder
    set log [open $::reports/${stage}_rounds.txt w]
    puts $log "round setup_slow_ns hold_fast_ns limit_violations cells"
    set last {}
    for {set round 0} {1} {incr round} {
        write_def $folder/${stage}_$round.def
        read_signoff_parasitics $folder/${stage}_$round.def $folder/${stage}_$round.spef
        set setup [worst_slack -max -corner slow]
        set hold [worst_slack -min -corner fast]
        set limits [limit_violations]
        puts $log [format "%-5d %13.3f %12.3f %16d %d" $round $setup $hold $limits \
            [llength [[ord::get_db_block] getInsts]]]
        flush $log
        if {$round >= $rounds || ($setup >= $setup_margin && $hold >= $hold_margin && $limits == 0)} {
            break
        }
        if {$last ne "" && $setup < [lindex $last 0] + 0.001 && $hold < [lindex $last 1] + 0.001 \
                && $limits >= [lindex $last 2]} {
            break
        }
        set last [list $setup $hold $limits]

        global_route -start_incremental
        if {$limits > 0} {
            repair_design
        }
        if {$setup < $setup_margin} {
            repair_timing_in_place -setup -setup_margin $setup_margin -skip_pin_swap
        }
        if {[worst_slack -min -corner fast] < $hold_margin} {
            repair_timing_in_place -hold -hold_margin $hold_margin
        }
        detailed_placement
        global_route -end_incremental
        set_thread_count $::env(ROUTE_THREADS)
        detailed_route -output_drc $::reports/${stage}_round_drc.rpt
        set_thread_count $::env(NUM_CORES)
    }
    close $log
}
