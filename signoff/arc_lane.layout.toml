[files]
synth = "build/arc_lane/synth/arc_lane.v"
def = "build/arc_lane/final.def"
gds = "build/arc_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS
# Derived once at 7.69 ns in the lane port budgets note and read by both grades, since they sign off one
# layout. The first entry that matches a port binds.
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["cfg_address*", "cfg_wdata*"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["cfg_rdata*"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["out_*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["stat_*"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["halo_n_in*", "halo_s_in*"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["halo_n_out*", "halo_s_out*"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level takes the test-mode control so that the top's test ports reach each lane alike; the lane holds no reset synchronizer or test mux that it selects"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after the first placement"

# COVERAGE
# The threshold write registers are clocked only on a write or while one is pending, so the arm in which
# neither holds cannot be reached in a functional run.
[[coverage.exclude]]
module = "arc_thresholds"
text = ["end else if (pending) begin"]
reason = "the write registers' gate opens only on cfg_write or pending, so the arm with neither is never clocked"
