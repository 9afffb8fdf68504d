[files]
synth = "build/mekong_arc/synth/mekong_arc.v"
def = "build/mekong_arc/final.def"
gds = "build/mekong_arc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# POWER
# The supply enters only at the ten taps on the TopMetal2 collector bars, three and two a rail on
# the north and south edges, so the drop is measured from them and not from every strap.
[power]
sources.VDD = [["TopMetal2", 361.0, 2866.92], ["TopMetal2", 1083.0, 77.34], ["TopMetal2", 1805.0, 2866.92], ["TopMetal2", 2527.0, 77.34], ["TopMetal2", 3249.0, 2866.92]]
sources.VSS = [["TopMetal2", 361.0, 32.34], ["TopMetal2", 1083.0, 2821.92], ["TopMetal2", 1805.0, 32.34], ["TopMetal2", 2527.0, 2821.92], ["TopMetal2", 3249.0, 32.34]]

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
reason = "the pixel reset is asserted asynchronously and released through its first stage at the pin and the strip and lane stages in the pixel clock, and through u_pix_ready and the FIFO's read-side synchronizer in hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host_reset_pix.first_stage", "u_host_reset_pix.second_stage"]
modes = ["func"]
reason = "either reset empties both sides of the summary FIFO, so hresetn also asserts its synchronizer in the pixel clock, which resets the FIFO's write side, asynchronously and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_summary_fifo.write_gray*", "u_summary_fifo.read_gray*", "u_ahb_slave.request", "u_pix_regs.acknowledge"]
reason = "the FIFO's Gray pointers, and the request and acknowledge levels of the register port's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_summary_fifo.g_entry*", "u_ahb_slave.request_address*", "u_ahb_slave.request_wdata*", "u_ahb_slave.request_write", "u_pix_regs.rdata*"]
reason = "FIFO words behind the synchronized write pointer, and the handshake's address, data and read data, held stable while request and acknowledge cross"

# In capture, test_mode bypasses every reset synchronizer, so each reset reaches the flops that it clears
# directly, in both clocks. These entries come first in that mode alone, and the func entries above keep theirs.
[[crossing]]
scheme = "other"
from = ["pix_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the pixel reset synchronizers, u_pix_ready and the FIFO's read-side synchronizer; the tester changes pix_rst_n only between capture pulses, with both clocks stopped, and its release is timed as an input of pix_clk and bounded into hclk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["capture"]
reason = "test_mode bypasses u_host_reset_pix, so hresetn clears the FIFO's write side in the pixel clock directly; the tester changes hresetn only between capture pulses, with both clocks stopped, and its release is timed as an input of hclk and bounded into pix_clk"

# COVERAGE
# The threshold write registers are clocked only on a write or while one is pending, so the arm in which
# neither holds cannot be reached in a functional run.
[[coverage.exclude]]
module = "arc_thresholds"
text = ["end else if (pending) begin"]
reason = "the write registers' gate opens only on cfg_write or pending, so the arm with neither is never clocked"
