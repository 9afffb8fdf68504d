source flow/common.tcl
source flow/lane/corners.tcl
load_design
estimate_parasitics -placement

# CLOCK GATES AT THEIR SINKS
# A gate with hundreds of sinks sat five levels above them, and the tree was balanced to that depth
# everywhere. Each gate is therefore split into copies of at most CLOCK_GATE_SINKS sinks (twelve leaf
# clusters of eight, the cell's fanout limit), one for each patch of its sinks and placed at its centre,
# so that a copy stands a level or two above the leaves. The builder's depth is sensitive to how many
# copies it balances: with 64 sinks a copy it put one level more over the current netlist (1.78 ns at
# slow after the tree), and 80 to 128 gave 1.51 to 1.58 ns.
set block [ord::get_db_block]
set clone_limit $::env(CLOCK_GATE_SINKS)
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_span >= $y_span ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
    set half [expr {($groups / 2) * int(ceil([llength $sinks] / double($groups)))}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]
}
set clone_count 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] <= $clone_limit} continue
    set index 0
    foreach group [split_sinks $sinks $clone_limit] {
        set x [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
            [$copy findITerm GCLK] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr clone_count
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "clock gate copies: $clone_count at $clone_limit sinks a gate at most"
global_connect
detailed_placement
check_placement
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
