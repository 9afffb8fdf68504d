# FLAT TIMING
# The lanes' slow parasitics written again with 1.95 times the extracted capacitance, in place of 1.12.
[[fault]]
name = "lane_slow_capacitance_raised"
build = "python3 tests/faults/raise_capacitance.py build/arc_lane/corners/final_slow.spef 1.95"
command = "make check-timing-top FLOW_THREADS=3"
says = "check_top_timing: FAIL, flat timing misses between registers in mode func"
needs = ["build/arc_lane/corners/final_slow.spef", "build/arc_lane/corners/final_fast.spef",
         "build/arc_lane/final.v", "build/mekong_arc/final.v", "build/mekong_arc/corners/final_slow.spef",
         "build/mekong_arc/corners/final_fast.spef", "build/mekong_arc/final.odb",
         "build/arc_lane/corner_views/arc_lane_slow.lib", "build/arc_lane/corner_views/arc_lane_fast.lib"]

# IR FROM THE TAPS
# Four of the five VDD taps moved onto the first, so that the grid is fed from one corner.
[[fault]]
name = "vdd_taps_stacked"
build = "make fault-stack-vdd-taps FLOW_THREADS=3"
command = "make check-ir-top FLOW_THREADS=3"
says = "check_top_ir: FAIL, static drop over the limit"
needs = ["build/mekong_arc/final.odb", "build/mekong_arc/slits.txt", "build/arc_lane/views/arc_lane_slow.lib"]
