# MODE
# SDC_MODE is func (the default), shift or capture.
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture}} {
    error "arc_lane.sdc: SDC_MODE must be func, shift or capture, not $sdc_mode"
}

# PIXEL CLOCK GRADE
# Each sign-off configuration names its grade's period and setup uncertainty. The layout flow reads the
# file without them and builds the one layout for the 130 MHz grade, on which both grades are signed off.
# The port budgets below stay in ns at that grade's figures in both configurations.
set pixel_period 7.69
set pixel_setup_uncertainty 0.231
if {[info exists ::env(PIXEL_PERIOD)] || [info exists ::env(PIXEL_SETUP_UNCERTAINTY)]} {
    if {![info exists ::env(PIXEL_PERIOD)] || ![info exists ::env(PIXEL_SETUP_UNCERTAINTY)]} {
        error "arc_lane.sdc: PIXEL_PERIOD and PIXEL_SETUP_UNCERTAINTY must be given together"
    }
    set pixel_period $::env(PIXEL_PERIOD)
    set pixel_setup_uncertainty $::env(PIXEL_SETUP_UNCERTAINTY)
}

# CLOCK
if {$sdc_mode eq "func"} {
    set period $pixel_period
    set setup_uncertainty $pixel_setup_uncertainty
} else {
    set period 40.0
    set setup_uncertainty 1.2
}
create_clock -name pix_clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Held by case analysis in every mode, at 0 in func, at 1 in shift, and in capture scan_en at 0 with
# test_mode at 1, so the scan enable and the clock gates' test enable are timed as static in each mode.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The lane's timing views are written without input drivers, because a view would count the
# driver into every arc and the top times its own drivers.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]

# WEST PORTS
set west_inputs [get_ports {in_* edge_north edge_south cfg_write}]
set_input_delay {*}$outside -max 3.7 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# PIXEL RESET
# rst_n comes from the lane's own reset stage in the top's west strip and clears every flop of the
# lane directly, so the lane keeps most of the period for its reset tree and the recovery check.
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# CONFIGURATION
# cfg_rdata leaves the lane's read register, one clock after cfg_address, and cfg_busy leaves the
# pending flop.
set cfg_inputs [get_ports {cfg_address* cfg_wdata*}]
set_input_delay {*}$outside -max 4.2 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 4.5 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_rdata*]
set_output_delay {*}$outside -max 3.0 [get_ports cfg_busy]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_busy]

# EAST PORTS
set_output_delay {*}$outside -max 4.0 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]
set_output_delay {*}$outside -max 2.5 [get_ports stat_*]
set_output_delay {*}$outside -min 0.0 [get_ports stat_*]

# HALO PORTS
# Register to register between neighbouring lanes. The two delays together cover the period less
# uncertainty and the channel, so each lane keeps 3.659 ns of its own.
set halo_inputs [get_ports {halo_n_in* halo_s_in*}]
set halo_outputs [get_ports {halo_n_out* halo_s_out*}]
set_input_delay {*}$outside -max 3.8 $halo_inputs
set_input_delay {*}$outside -min 0.0 $halo_inputs
set_output_delay {*}$outside -max 3.8 $halo_outputs
set_output_delay {*}$outside -min 0.0 $halo_outputs

# SCAN PORTS
set scan_budget [expr {0.45 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
