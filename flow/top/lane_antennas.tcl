# LANE PIN GATES
# The lane's abstract gives each input's gate area on Metal5, where the lane's own wiring reaches its gate,
# so the router's antenna check counts the gate only from Metal5 up, while the sign-off counts it from the
# pin. A top net that reached u_lane0/in_word[0] on 800 um of Metal4 passed here and failed there at a
# ratio of 281. Each such pin gets its gate area on its own pin layer too.
proc lane_pin_gates {} {
    set master [[ord::get_db] findMaster arc_lane]
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || ![$mterm hasDefaultAntennaModel]} continue
        set model [$mterm getDefaultAntennaModel]
        set gates [$model getGateArea]
        if {![llength $gates]} continue
        set area [tcl::mathfunc::max {*}[lmap gate $gates {lindex $gate 0}]]
        set layers {}
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [lsearch -exact $layers [$layer getName]] < 0} {
                    lappend layers [$layer getName]
                    $model addGateAreaEntry $area $layer
                }
            }
        }
        incr count
    }
    puts "lane_pin_gates: $count lane inputs carry their gate area on their pin layers"
}
