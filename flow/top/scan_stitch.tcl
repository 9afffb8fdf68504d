source flow/common.tcl
load_design

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)

# CLOCK DOMAIN
# The port that clocks a flop, through buffers and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# RING POSITION
# The top's flops sit in strips around the lanes. Each flop gets a position along a ring that starts at
# the middle of the north edge and runs west, south, east and back north, and a depth from its die edge.
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set middle [expr {$width / 2}]
proc ring_place {x y} {
    upvar #0 width width height height middle middle
    set edges [list [list west $x] [list south $y] [list east [expr {$width - $x}]] [list north [expr {$height - $y}]]]
    lassign [lindex [lsort -integer -index 1 $edges] 0] edge depth
    switch $edge {
        west { set along [expr {$middle + $height - $y}] }
        south { set along [expr {$middle + $height + $x}] }
        east { set along [expr {$middle + $height + $width + $y}] }
        north {
            if {$x < $middle} {
                set along [expr {$middle - $x}]
            } else {
                set along [expr {$middle + 2 * $height + $width + $width - $x}]
            }
        }
    }
    return [list $along $depth]
}

# FLOPS
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $inst {*}[ring_place $x $y]]
}
if {[dict size $domains] > $chains} {
    error "scan_stitch: [dict size $domains] clock domains for $chains chains"
}

# CHAINS PER DOMAIN
# One chain for each domain, and the rest to the largest, so that no chain mixes clocks.
set order [lsort -decreasing -command {apply {{a b} {
    expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]]
set share [dict create]
foreach domain $order {
    dict set share $domain 1
}
dict incr share [lindex $order 0] [expr {$chains - [dict size $domains]}]

# ORDER
# A domain's flops are sorted along the ring and cut into equal runs. Each run goes out along the outer
# half of its strip and comes back along the inner half, snaking in 10 um steps, so that both of its ends
# lie near the north strip, where the scan ports are.
set step [expr {10 * $dbu}]
proc snake {flops descending} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst along depth
        set bin [expr {$along / $::step}]
        lappend keyed [list $bin [expr {$bin % 2 ? -$depth : $depth}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 {*}[expr {$descending ? "-decreasing" : ""}] $keyed]
    return [lmap item $keyed { lindex $item 2 }]
}

set chain_list {}
set chain_domains {}
foreach domain $order {
    set flops [lsort -integer -index 1 [dict get $domains $domain]]
    set runs [dict get $share $domain]
    set count [llength $flops]
    set first 0
    for {set run 0} {$run < $runs} {incr run} {
        set last [expr {($run + 1) * $count / $runs - 1}]
        set members [lrange $flops $first $last]
        set first [expr {$last + 1}]
        set by_depth [lsort -integer -index 2 $members]
        set half [expr {[llength $by_depth] / 2}]
        set outer [lrange $by_depth 0 [expr {$half - 1}]]
        set inner [lrange $by_depth $half end]
        lappend chain_list [concat [snake $outer 0] [snake $inner 1]]
        lappend chain_domains $domain
    }
}

# SYNCHRONIZERS
# A chain must not end on the first stage of a synchronizer: the last flop that is none takes the end.
proc first_stage {inst} {
    return [string match *first_stage* [$inst getName]]
}
set fixed {}
foreach members $chain_list {
    set index [expr {[llength $members] - 1}]
    while {$index >= 0 && [first_stage [lindex $members $index]]} {
        incr index -1
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    set tail [lindex $members $index]
    lappend fixed [concat [lreplace $members $index $index] [list $tail]]
}
set chain_list $fixed

foreach members $chain_list {
    if {[llength $members] > $limit} {
        puts "scan_stitch: a chain of [llength $members] flops is over the limit of $limit"
    }
}

# PORTS
proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A net that drives nothing goes with its driving cells, and so on back through their inputs.
proc drop_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 0
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    set dropped [llength $drivers]
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        incr dropped [drop_dangling $input]
    }
    return $dropped
}

# STITCH
set file [open $results/scan_chains.txt w]
puts $file "# chain scan_in scan_out length, then the flops from scan_in to scan_out"
set dropped 0
set chain $first_chain
set summary_lines {}
foreach members $chain_list domain $chain_domains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan_stitch: the design has no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [port_net $input]
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the top's scan outputs low; the tie and its buffers go once they drive nothing.
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        incr dropped [drop_dangling $old]
    }
    $output connect $previous
    puts $file "chain [$input getName] [$output getName] [llength $members]"
    foreach inst $members {
        puts $file [string map {\\ {}} [$inst getName]]
    }
    lappend summary_lines "chain $chain  $domain  [llength $members]  ends on [string map {\\ {}} [[lindex $members end] getName]]"
    incr chain
}
close $file

set summary [open $reports/scan_stitch_chains.txt w]
puts $summary "flops          [tcl::mathop::+ {*}[lmap members $chain_list {llength $members}]]"
puts $summary "chains         [llength $chain_list]"
puts $summary "cells_dropped  $dropped"
puts $summary [join $summary_lines \n]
close $summary

# SCAN INPUT BUFFERS
# A chain's first flop can stand next to its pin, and no port may meet a flop without a buffer between.
for {set chain $first_chain} {$chain < $first_chain + [llength $chain_list]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {$unbuffered} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
            -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
    }
}

# LONG SCAN WIRES
estimate_parasitics -placement
repair_design

stage_report scan_stitch
write_db $::env(ODB_OUT)
