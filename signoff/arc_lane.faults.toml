# FLOORPLAN
# A buffer of the placed lane moved 10 um under the first memory, into its keep-out.
[[fault]]
name = "cell_in_memory_keepout"
build = "python3 tests/faults/keepout_cell.py build/arc_lane/place_detail.def"
command = "make check-floorplan-lane"
says = "cells inside the 20.0 um keep-out"
needs = ["build/arc_lane/place_detail.def", "build/arc_lane/scan_swap.def", "build/arc_lane/scan_chains.txt"]
