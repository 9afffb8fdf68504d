# Commands of the place-and-route tool that only the ECO stages call, kept apart from pnr.tcl so that the
# released stages, which hash pnr.tcl, stay as built.

# Detailed routing that cures antennas with metal bridges alone, adding no diode or repeater.
proc route_in_metal {args} {
    detailed_route {*}$args -bridge_antennas
}
