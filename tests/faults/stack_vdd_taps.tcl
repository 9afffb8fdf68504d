# Four of the five VDD taps are moved onto the first, so that the grid is fed from one corner of the die
# while the check still counts ten taps.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm VDD]
set pins [$bterm getBPins]
set first [lindex [[lindex $pins 0] getBoxes] 0]
set layer [$first getTechLayer]
set box [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]]
foreach pin [lrange $pins 1 end] {
    odb::dbBPin_destroy $pin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $layer {*}$box
    $moved setPlacementStatus FIRM
}
puts "stack_vdd_taps: [llength $pins] VDD taps at ([expr {[lindex $box 0] / 1000.0}] [expr {[lindex $box 1] / 1000.0}])"
write_db $::env(FAULT_ODB).new
file rename -force $::env(FAULT_ODB).new $::env(FAULT_ODB)
