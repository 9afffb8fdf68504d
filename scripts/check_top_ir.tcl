proc fail {message} {
    puts "check_top_ir: FAIL, $message"
    exit 1
}
foreach name {CHECK_ODB CHECK_DIR LIMIT_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(CHECK_ODB)]} {
    fail "$::env(CHECK_ODB) is missing"
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $::env(CHECK_DIR)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# POWER
# The die's power in the full-line-rate window of the workload at 130 MHz, as release 2.2's layouts drew
# it there (84.23 mW a lane and 12.49 mW of the top's own logic, 349.41 mW in all), is checked at 1.25
# times. Later layouts draw less in the same window. The top's share goes to its logic cells by area;
# fill, decap, diodes and ties draw nothing.
set supply 1.2
set lane_power [expr {1.25 * 0.08423}]
set top_power [expr {1.25 * 0.01249}]

set top_cells {}
set top_area 0
set lanes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    if {[$master isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
        incr lanes
        continue
    }
    if {[regexp {^sg13g2_(decap|fill|antenna|tie)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend top_cells [list [$inst getName] $area]
    set top_area [expr {$top_area + $area}]
}
if {$lanes != 4 || $top_area == 0} {
    fail "$lanes lanes and [llength $top_cells] logic cells found"
}
foreach cell $top_cells {
    lassign $cell name area
    set_pdnsim_inst_power -inst $name -power [expr {$top_power * $area / $top_area}]
}

# SOURCES
# The ten taps are the pins of the supply ports on the collector bars.
set taps 0
foreach net {VDD VSS} {
    set sources [open $::env(CHECK_DIR)/$net.vsrc w]
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            puts $sources [format "%.3f, %.3f, %.3f, %.3f" \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {[$box getDX] / double($dbu)}] [expr {$net eq "VDD" ? $supply : 0.0}]]
            incr taps
        }
    }
    close $sources
}
if {$taps != 10} {
    fail "$taps taps found, ten were expected"
}

# SLITS
# The collector bars' slits are drawn in the GDS alone, so each slitted bar is replaced here by the metal
# that is left: full-length strips between the rows of slits, and full-width pieces between the slits.
# Both rows of a bar share their slits' ends, so these pieces cover exactly the bar less its slits.
if {![info exists ::env(CHECK_SLITS)] || ![file isfile $::env(CHECK_SLITS)]} {
    fail "the slit list (CHECK_SLITS) is missing"
}
set slits {}
set file [open $::env(CHECK_SLITS)]
foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
        fail "unreadable slit line '$line'"
    }
    lappend slits [lmap value $line { expr {round($value * $dbu)} }]
}
close $file
if {[llength $slits] == 0} {
    fail "the slit list is empty"
}

set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set bars {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
            if {[$box getDY] < [expr {30 * $dbu}] || [$box getDX] < [expr {4 * [$box getDY]}]} continue
            lappend bars $box
        }
    }
}

proc slit_free_runs {low high spans} {
    set result {}
    foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
        lassign $span start end
        if {$start > $low} {
            lappend result [list $low $start]
        }
        set low [expr {max($low, $end)}]
    }
    if {$low < $high} {
        lappend result [list $low $high]
    }
    return $result
}

set slit_count 0
set slit_area 0.0
set cut_area 0.0
foreach bar $bars {
    set x0 [$bar xMin]
    set y0 [$bar yMin]
    set x1 [$bar xMax]
    set y1 [$bar yMax]
    set xs {}
    set ys {}
    foreach slit $slits {
        lassign $slit sx0 sy0 sx1 sy1
        if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 >= $y0 && $sy1 <= $y1} {
            lappend xs [list $sx0 $sx1]
            lappend ys [list $sy0 $sy1]
            incr slit_count
            set slit_area [expr {$slit_area + double($sx1 - $sx0) * ($sy1 - $sy0)}]
        }
    }
    if {[llength $xs] == 0} continue
    set wire [$bar getSWire]
    set kept 0.0
    foreach strip [slit_free_runs $y0 $y1 $ys] {
        odb::dbSBox_create $wire $top_layer $x0 [lindex $strip 0] $x1 [lindex $strip 1] STRIPE
        set kept [expr {$kept + double($x1 - $x0) * ([lindex $strip 1] - [lindex $strip 0])}]
    }
    set strips_height [expr {$kept / ($x1 - $x0)}]
    foreach piece [slit_free_runs $x0 $x1 $xs] {
        odb::dbSBox_create $wire $top_layer [lindex $piece 0] $y0 [lindex $piece 1] $y1 STRIPE
        set kept [expr {$kept + double([lindex $piece 1] - [lindex $piece 0]) * ($y1 - $y0 - $strips_height)}]
    }
    set cut_area [expr {$cut_area + double($x1 - $x0) * ($y1 - $y0) - $kept}]
    odb::dbSBox_destroy $bar
}
if {$slit_count != [llength $slits]} {
    fail "[expr {[llength $slits] - $slit_count}] of [llength $slits] slits lie in no collector bar"
}
puts [format "check_top_ir: %d slits cut from %d bars, %.0f um2 of slits, %.0f um2 of metal taken out" \
    $slit_count [llength $bars] [expr {$slit_area / $dbu / $dbu}] [expr {$cut_area / $dbu / $dbu}]]
if {abs($cut_area - $slit_area) > 0.001 * $slit_area} {
    fail "the pieces left do not match the bars less their slits"
}

# ANALYSIS
set faults 0
set report [open $::env(CHECK_DIR)/ir.txt w]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $::env(CHECK_DIR)/$net.vsrc -voltage_file $::env(CHECK_DIR)/$net.voltage.csv
    }
    if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*(m?V)} $text -> drop unit]} {
        fail "no worst-case drop in the report of $net"
    }
    if {$unit eq "V"} {
        set drop [expr {1000.0 * $drop}]
    }
    set percent [expr {$drop / 10.0 / $supply}]
    puts $report [format "%s worst static drop %.2f mV, %.3f %% of %.2f V (limit %.2f %%)" $net $drop $percent $supply $::env(LIMIT_PCT)]
    if {$percent > $::env(LIMIT_PCT)} {
        incr faults
    }
}
close $report
puts [string trim [read [open $::env(CHECK_DIR)/ir.txt]]]
if {$faults} {
    fail "static drop over the limit"
}
puts "check_top_ir: PASS"
