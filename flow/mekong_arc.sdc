# The layout flow reads this file without a mode and times the functional clocks with scan_en left free,
# so that the shift paths get hold repair. Sign-off names func, shift or capture.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture}} {
    error "mekong_arc.sdc: unknown mode $mode"
}
set functional [expr {$mode in {flow func}}]

# PIXEL CLOCK GRADE
# Each sign-off configuration names its grade's period and setup uncertainty. The layout flow reads the
# file without them and builds the one layout for the 130 MHz grade, on which both grades are signed off.
set grade_period 7.69
set grade_setup_margin 0.231
if {[info exists ::env(PIXEL_PERIOD)] || [info exists ::env(PIXEL_SETUP_UNCERTAINTY)]} {
    if {![info exists ::env(PIXEL_PERIOD)] || ![info exists ::env(PIXEL_SETUP_UNCERTAINTY)]} {
        error "mekong_arc.sdc: PIXEL_PERIOD and PIXEL_SETUP_UNCERTAINTY must be given together"
    }
    set grade_period $::env(PIXEL_PERIOD)
    set grade_setup_margin $::env(PIXEL_SETUP_UNCERTAINTY)
}

# CLOCKS
if {$functional} {
    set pixel_period $grade_period
    set host_period 10.0
    set pixel_setup_margin $grade_setup_margin
    set host_setup_margin 0.30
} else {
    set pixel_period 40.0
    set host_period 40.0
    set pixel_setup_margin 1.2
    set host_setup_margin 1.2
}

create_clock -name pix_clk -period $pixel_period [get_ports pix_clk]
create_clock -name hclk -period $host_period [get_ports hclk]

set_clock_uncertainty -setup $pixel_setup_margin [get_clocks pix_clk]
set_clock_uncertainty -setup $host_setup_margin [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {pix_clk hclk}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds the test controls at 0, so the reset bypass and the scan muxes carry no functional path.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# The flow keeps the reset bypass off and leaves scan_en free.
if {$mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}
# Shift mode: every scan flop takes scan_in, and the reset synchronizers pass the port resets straight through.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}
# Capture mode: every scan flop takes its functional input, with the reset synchronizers bypassed as in shift.
if {$mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# BOUNDARY
# Timing views for hand-off are written without input drivers, since a view counts the driver into
# every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set pixel_side [at_mean_arrival pix_clk]
set host_side [at_mean_arrival hclk]

set pixel_inputs [get_ports {pix_data_* pix_valid pix_line pix_sector}]
set pixel_outputs [get_ports {res_data_* res_valid res_line res_sector}]
set host_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set host_outputs [get_ports {hrdata* hreadyout hresp}]

# PIXEL INPUTS AND RESULTS
if {$functional} {
    set_input_delay {*}$pixel_side -max 3.4 $pixel_inputs
    set_input_delay {*}$pixel_side -min 0.0 $pixel_inputs
    set_output_delay {*}$pixel_side -max 3.8 $pixel_outputs
    set_output_delay {*}$pixel_side -min 0.0 $pixel_outputs
}

# AHB-LITE PORT
# hresetn is released on an hclk edge, so its release is timed as a normal input of that clock.
if {$functional} {
    set_input_delay {*}$host_side -max 5.0 $host_inputs
    set_input_delay {*}$host_side -min 0.0 $host_inputs
    set_output_delay {*}$host_side -max 5.0 $host_outputs
    set_output_delay {*}$host_side -min 0.0 $host_outputs
}

# SCAN
# Lane chains 0 to 19 and the top's chains 20 to 22 run on pix_clk, chain 23 on hclk, as the stitch
# assigns them. The enable and test_mode reach flops of both clocks.
set pixel_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend pixel_chains $chain
}
set pixel_scan_inputs [get_ports [lmap chain $pixel_chains { string cat "scan_in\[" $chain "\]" }]]
set pixel_scan_outputs [get_ports [lmap chain $pixel_chains { string cat "scan_out\[" $chain "\]" }]]
set host_scan_inputs [get_ports {scan_in[23]}]
set host_scan_outputs [get_ports {scan_out[23]}]
set test_controls [get_ports {scan_en test_mode}]

set pixel_scan [expr {0.4 * $pixel_period}]
set host_scan [expr {0.4 * $host_period}]
set_input_delay {*}$pixel_side -max $pixel_scan [concat $pixel_scan_inputs $test_controls]
set_input_delay {*}$pixel_side -min 0.0 [concat $pixel_scan_inputs $test_controls]
set_input_delay {*}$host_side -max $host_scan $host_scan_inputs
set_input_delay {*}$host_side -min 0.0 $host_scan_inputs
set_input_delay {*}$host_side -add_delay -max $host_scan $test_controls
set_input_delay {*}$host_side -add_delay -min 0.0 $test_controls
set_output_delay {*}$pixel_side -max $pixel_scan $pixel_scan_outputs
set_output_delay {*}$pixel_side -min 0.0 $pixel_scan_outputs
set_output_delay {*}$host_side -max $host_scan $host_scan_outputs
set_output_delay {*}$host_side -min 0.0 $host_scan_outputs

# The flow leaves scan_en free at the functional period only so that shift paths get hold repair. Its setup
# is no functional path (case analysis holds it at 0 in func) and has 24 ns in shift mode, so the flow does
# not repair setup from it: at 7.69 ns it read -0.415 ns into the far summary FIFO flops.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# TEST MODE PORTS
# Shift and capture time every port at 40% of the 40 ns period. In both, test_mode bypasses the reset
# synchronizers, so pix_rst_n and hresetn reach the flops that they clear directly and are timed as inputs of
# their own clock, with recovery and removal. Where one reaches flops of the other clock (pix_rst_n the FIFO's
# read side and the bus slave through u_pix_ready, hresetn the FIFO's write side) the path keeps the crossing
# bound below.
if {!$functional} {
    set_input_delay {*}$pixel_side -max $pixel_scan [concat $pixel_inputs [get_ports pix_rst_n]]
    set_input_delay {*}$pixel_side -min 0.0 [concat $pixel_inputs [get_ports pix_rst_n]]
    set_output_delay {*}$pixel_side -max $pixel_scan $pixel_outputs
    set_output_delay {*}$pixel_side -min 0.0 $pixel_outputs
    set_input_delay {*}$host_side -max $host_scan $host_inputs
    set_input_delay {*}$host_side -min 0.0 $host_inputs
    set_output_delay {*}$host_side -max $host_scan $host_outputs
    set_output_delay {*}$host_side -min 0.0 $host_outputs
}

# RESETS
# pix_rst_n is asserted and released with no relation to either clock. With test_mode at 0 it reaches only
# the clear pins of reset synchronizers, so each of its paths is bounded by the period of the clock of the
# synchronizer it reaches and takes no removal check. The port's input delay counts inside the bound.
# hresetn is different: it is released on an hclk edge, clears u_ahb_slave and the FIFO's read side
# directly, and is timed as an hclk input with recovery and removal under AHB-LITE PORT. Only its path into
# pix_clk, which ends at u_host_reset_pix, is bounded here without a hold check, so no exception below may
# be widened to its hclk paths.
# The releases from the synchronizers to the flops they clear are ordinary recovery and removal paths.
if {$functional} {
    set_input_delay {*}$pixel_side -max 3.4 [get_ports pix_rst_n]
    set_input_delay {*}$pixel_side -min 0.0 [get_ports pix_rst_n]
    # One pixel period, the clock of the pixel reset synchronizers that it clears, one for each strip and lane
    set_max_delay -ignore_clock_latency $pixel_period -from [get_ports pix_rst_n] -to [get_clocks pix_clk]
    # One hclk period, the clock of u_pix_ready and of u_summary_fifo.u_read_reset
    set_max_delay -ignore_clock_latency $host_period -from [get_ports pix_rst_n] -to [get_clocks hclk]
    # No hold check, because the assertion is asynchronous and every release passes a synchronizer
    set_false_path -hold -from [get_ports pix_rst_n]
    # One pixel period, the clock of u_host_reset_pix, whose flops sit at the hresetn pin since the 5.0 ns input delay counts inside
    set_max_delay -ignore_clock_latency $pixel_period -from [get_ports hresetn] -to [get_clocks pix_clk]
    # No hold check into pix_clk, because hresetn asserts u_host_reset_pix asynchronously and is released through it
    set_false_path -hold -from [get_ports hresetn] -to [get_clocks pix_clk]
}

# CLOCK CROSSINGS
# pix_clk and hclk are asynchronous. Every crossing goes through a two-flop synchronizer, a Gray-coded FIFO
# pointer or data held stable by the handshake, so the wires need only arrive within one pixel period and
# take no hold check. No crossing ends at an h* port, because hrdata, hreadyout and hresp leave hclk flops.
# Capture keeps the bounds and drops the hold check too, because the tester pulses one clock domain per
# capture cycle, so a crossing's launch and capture edges never fall in the same cycle.
set_max_delay -ignore_clock_latency $pixel_period -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $pixel_period -from [get_clocks hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
