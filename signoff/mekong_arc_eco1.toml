include = "signoff/mekong_arc_eco1.limits.toml"
design = "designs/mekong_arc_eco1.json"
patience = 4

[files]
synth = "build/eco1/synth/mekong_arc.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "arc_lane"
lef = "build/arc_lane/views/arc_lane.lef"
gds = "build/arc_lane/final.gds"
lib = { slow = "build/arc_lane/corner_views/arc_lane_slow.lib", typical = "build/arc_lane/corner_views/arc_lane_typ.lib", fast = "build/arc_lane/corner_views/arc_lane_fast.lib" }

# ECO
# CONTROL bit 1 clears the error counters, made in metal on the released routed top from its spare cells.
[frozen]
start = "build/mekong_arc/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO: no cell is added, moved or removed, and the clock tree stays as released"

[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

# DECKS
# The kit's extra rules run on one core and take hours on a 10 mm2 die, so the top is checked as at a
# release, with the main rules, as the lane is at its own level.
[decks]
extra_rules = false

# POWER
# The supply enters only at the ten taps on the TopMetal2 collector bars, three and two a rail on
# the north and south edges, so the drop is measured from them and not from every strap.
[power]
sources.VDD = [["TopMetal2", 361.0, 2866.92], ["TopMetal2", 1083.0, 77.34], ["TopMetal2", 1805.0, 2866.92], ["TopMetal2", 2527.0, 77.34], ["TopMetal2", 3249.0, 2866.92]]
sources.VSS = [["TopMetal2", 361.0, 32.34], ["TopMetal2", 1083.0, 2821.92], ["TopMetal2", 1805.0, 32.34], ["TopMetal2", 2527.0, 2821.92], ["TopMetal2", 3249.0, 32.34]]

# MODES
[[mode]]
name = "func"
sdc = ["flow/mekong_arc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mekong_arc.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after the first placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ, and this slave starts a transfer on either alike"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
modes = ["func"]
reason = "the pixel reset is asserted asynchronously and released through reset synchronizers in each clock it resets"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_summary_fifo.u_write_reset.first_stage", "u_summary_fifo.u_write_reset.second_stage"]
modes = ["func"]
reason = "either reset empties both sides of the summary FIFO, so hresetn also asserts the write side's reset synchronizer in the pixel clock, asynchronously, and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_summary_fifo.write_gray*", "u_summary_fifo.read_gray*", "u_ahb_slave.request", "u_pix_regs.acknowledge"]
reason = "the FIFO's Gray pointers, and the request and acknowledge levels of the register port's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_summary_fifo.g_entry*", "u_ahb_slave.request_address*", "u_ahb_slave.request_wdata*", "u_ahb_slave.request_write", "u_pix_regs.rdata*"]
reason = "FIFO words behind the synchronized write pointer, and the handshake's address, data and read data, held stable while request and acknowledge cross"
