# CHECK CASES
# Each case runs a project check on a small bad input from tests/cases and passes only when the check
# fails with its message. The make target of a check is run unchanged, with BUILD pointing at the case's
# own build folder, so that the case reads exactly what the check reads in a real build.
CASES_DIR := $(BUILD)/check_cases

# The design file lists are read once here and handed down, since the shell call behind each costs the
# nested make about ten seconds where it is expanded at every use.
CASE_MAKE := $(MAKE) --no-print-directory LANE_RTL="$(LANE_RTL)" TOP_RTL="$(TOP_RTL)"
CASE_LAYOUTS := $(CASES_DIR)/layouts
CASE_TARGETS := case-spares-lane case-spares-top case-decap-lane case-decap-top case-utilization-lane \
	case-clock-lane case-tm2-top case-antenna-top case-scan-sim case-reset-sim case-bench-four-state \
	case-design-files case-cases-check case-correlate case-ports-top case-ports-unread case-ports-reference \
	case-channels-top case-floorplan-top case-floorplan-order case-bench-clear case-bench-saturation \
	case-bench-control-cut case-interface-top

.PHONY: check-cases case-layouts $(CASE_TARGETS) fault-stack-vdd-taps
check-cases: $(CASE_TARGETS) extra-rules-clips-case
	@echo "check-cases: $(words $(CASE_TARGETS) extra-rules-clips-case) cases, every check failed on its bad input"

# $(call expect_failure,case,command): the command must fail and print the case's message, $(case)_SAYS
expect_failure = mkdir -p $(CASES_DIR) && { ! $(2) > $(CASES_DIR)/$(1).log 2>&1; } && \
	grep -qF -- "$($(1)_SAYS)" $(CASES_DIR)/$(1).log && echo "$(1): failed with: $($(1)_SAYS)" || \
	{ tail -20 $(CASES_DIR)/$(1).log; echo "$(1): the check did not fail with: $($(1)_SAYS)"; exit 1; }
# $(call expect_pass,case,command): the clean input of a case must pass
expect_pass = mkdir -p $(CASES_DIR) && { $(2) > $(CASES_DIR)/$(1)_clean.log 2>&1 || \
	{ tail -20 $(CASES_DIR)/$(1)_clean.log; echo "$(1): the check fails on the clean input"; exit 1; }; }

# FINAL LAYOUTS
# Small final layouts of twenty rows, a clean one and one for each case.
case-layouts:
	@rm -rf $(CASE_LAYOUTS)
	@$(PYTHON) tests/cases/final_layouts.py --out $(CASE_LAYOUTS)

CASE_TOP_LEF := TOP_LANE_LEF=$(CASE_LAYOUTS)/arc_lane.lef

case-spares-lane_SAYS := is 203.6 um from the nearest spare group, expected <= 150.0
case-spares-lane: case-layouts
	@$(call expect_pass,$@,$(CASE_MAKE) check-spares-lane BUILD=$(CASE_LAYOUTS)/clean)
	@$(call expect_failure,$@,$(CASE_MAKE) check-spares-lane BUILD=$(CASE_LAYOUTS)/lane_spares_moved)

case-spares-top_SAYS := is 203.6 um from the nearest spare group, expected <= 150.0
case-spares-top: case-layouts
	@$(call expect_pass,$@,$(CASE_MAKE) check-spares-top BUILD=$(CASE_LAYOUTS)/clean $(CASE_TOP_LEF))
	@$(call expect_failure,$@,$(CASE_MAKE) check-spares-top BUILD=$(CASE_LAYOUTS)/top_spares_removed $(CASE_TOP_LEF))

case-decap-lane_SAYS := FAIL decap cells fill 40.1% of the free row space, expected >= 50.0
case-decap-lane: case-layouts
	@$(call expect_pass,$@,$(CASE_MAKE) check-decap-lane BUILD=$(CASE_LAYOUTS)/clean)
	@$(call expect_failure,$@,$(CASE_MAKE) check-decap-lane BUILD=$(CASE_LAYOUTS)/lane_decap_short)

case-decap-top_SAYS := FAIL decap cells fill 40.1% of the free row space, expected >= 50.0
case-decap-top: case-layouts
	@$(call expect_pass,$@,$(CASE_MAKE) check-decap-top BUILD=$(CASE_LAYOUTS)/clean $(CASE_TOP_LEF))
	@$(call expect_failure,$@,$(CASE_MAKE) check-decap-top BUILD=$(CASE_LAYOUTS)/top_decap_short $(CASE_TOP_LEF))

case-utilization-lane_SAYS := FAIL utilization grew from 52.1% to 64.1%, expected at most 10.0 points
case-utilization-lane: case-layouts
	@$(call expect_pass,$@,$(CASE_MAKE) check-utilization-lane BUILD=$(CASE_LAYOUTS)/clean)
	@$(call expect_failure,$@,$(CASE_MAKE) check-utilization-lane BUILD=$(CASE_LAYOUTS)/lane_grown)

# LANE CLOCK
# One port register arrives 0.24 ns after the mean at slow, against 2% of 7.69 ns.
case-clock-lane_SAYS := FAIL slow: port register out_valid_q
case-clock-lane:
	@rm -rf $(CASES_DIR)/clock && mkdir -p $(CASES_DIR)/clock/arc_lane/reports
	@cp tests/cases/lane_clock_skew.txt $(CASES_DIR)/clock/arc_lane/reports/final_clock.txt
	@$(call expect_failure,$@,$(CASE_MAKE) check-clock-lane BUILD=$(CASES_DIR)/clock)

# TOPMETAL2 SPACING
# VDD and VSS lines of 10 um side by side for 60 um, 6 um apart in the clean database and 4 um in the bad one.
# tm2_$(1) is the case's build folder, with the database where the check reads the top's.
case_tm2_db = mkdir -p $(CASES_DIR)/tm2_$(1)/mekong_arc && \
	$(PYTHON) tests/cases/tm2_pair.py --space $(2) --out $(CASES_DIR)/tm2_$(1)/tm2_pair.def && \
	env CASE_DEF=$(CASES_DIR)/tm2_$(1)/tm2_pair.def CASE_ODB=$(CASES_DIR)/tm2_$(1)/mekong_arc/final.odb \
		$(PNR_RUN) tests/cases/def_to_odb.tcl > $(CASES_DIR)/tm2_$(1)/def_to_odb.log 2>&1

case-tm2-top_SAYS := TM2.bR: VDD and VSS 4.00 um apart
case-tm2-top:
	@rm -rf $(CASES_DIR)/tm2_clean $(CASES_DIR)/tm2_bad
	@$(call case_tm2_db,clean,6)
	@$(call case_tm2_db,bad,4)
	@$(call expect_pass,$@,$(CASE_MAKE) check-tm2-top BUILD=$(CASES_DIR)/tm2_clean)
	@$(call expect_failure,$@,$(CASE_MAKE) check-tm2-top BUILD=$(CASES_DIR)/tm2_bad)

# ANTENNA
# A gate of 0.13 um2 and no diode, written as the top's GDS, with 5 um2 of Metal1 in the clean case and
# 50 um2 in the bad one.
case-antenna-top_SAYS := check_top_antenna: FAIL, 7 markers, 0 within a ratio of 220
case-antenna-top:
	@rm -rf $(CASES_DIR)/antenna_clean $(CASES_DIR)/antenna_bad
	@$(PYTHON) tests/cases/gate_antenna.py --length 10 --out $(CASES_DIR)/antenna_clean/mekong_arc/final.gds
	@$(PYTHON) tests/cases/gate_antenna.py --length 100 --out $(CASES_DIR)/antenna_bad/mekong_arc/final.gds
	@$(call expect_pass,$@,$(CASE_MAKE) check-antenna-top BUILD=$(CASES_DIR)/antenna_clean)
	@$(call expect_failure,$@,$(CASE_MAKE) check-antenna-top BUILD=$(CASES_DIR)/antenna_bad)

# SCAN SHIFT
# Five chains of two scan flops as the lane's placed netlist: chain 2 has lost a link, and chain 3 is
# listed one flop longer than it is. Chains 0, 1 and 4 must still pass.
case-scan-sim_SAYS := ERROR chain 2: 2 flops, pattern never arrives at scan_out
case-scan-sim:
	@rm -rf $(CASES_DIR)/scan && mkdir -p $(CASES_DIR)/scan/arc_lane
	@cp tests/cases/scan_lane/place_detail.v tests/cases/scan_lane/scan_chains.txt $(CASES_DIR)/scan/arc_lane/
	@$(call expect_failure,$@,$(CASE_MAKE) scan-sim BUILD=$(CASES_DIR)/scan)
	@grep -qF "ERROR chain 3: 3 flops, pattern arrives after 2 clocks" $(CASES_DIR)/$@.log
	@grep -qF "SCAN FAIL 2 of 5 chains" $(CASES_DIR)/$@.log

# FOUR-STATE RESET
# A copy of the RTL whose result merge has lost the reset of res_valid. The make target reads rtl/ only,
# so the script is run as the target runs it, with the copy in place of rtl/.
case-reset-sim_SAYS := reset asserted: res_valid x
case-reset-sim:
	@rm -rf $(CASES_DIR)/reset && mkdir -p $(CASES_DIR)/reset
	@cp -r rtl $(CASES_DIR)/reset/rtl
	@patch -s -p1 -d $(CASES_DIR)/reset < tests/cases/reset_lost_res_valid.patch
	@$(call expect_failure,$@,$(PYTHON) scripts/reset_sim --out $(CASES_DIR)/reset/reset_sim \
		--rtl $(CASES_DIR)/reset/rtl --simulator '$(SIM_COMMAND)')

# TESTBENCH IN FOUR STATES
# A copy of the RTL whose SAD bank takes the saturation flags from the sums at the 512th word again, as
# release 2.2 did. The edges run must then read X in the saturation bits after the first 64-line sector.
case-bench-four-state_SAYS := offset window 16, read at line 1622: OFFSET_0 reads X0000000, expected 00000000
case-bench-four-state:
	@rm -rf $(CASES_DIR)/bench && mkdir -p $(CASES_DIR)/bench
	@cp -r rtl $(CASES_DIR)/bench/rtl
	@patch -s -p1 -d $(CASES_DIR)/bench < tests/cases/saturation_guard_at_512.patch
	@$(call expect_failure,$@,$(PYTHON) scripts/bench_sim --test edges --period 8.47 \
		--out $(CASES_DIR)/bench/edges --rtl $(CASES_DIR)/bench/rtl --simulator '$(BENCH_SIM_COMMAND)')

# PLANTED FAULTS OF THE TESTBENCH RUNS
# Each patch brings back one fault that release 2.5 mended, on a copy of the RTL, and the run that tests
# it must fail: the lane's clear acting at its input stage, ahead of earlier words' marks and line starts;
# the saturation bits taken from the snapshot at the mark; and a cut CONTROL write that drops its clear.
# $(call bench_fault,case,patch,run)
bench_fault = rm -rf $(CASES_DIR)/$(1) && mkdir -p $(CASES_DIR)/$(1) && cp -r rtl $(CASES_DIR)/$(1)/rtl && \
	patch -s -p1 -d $(CASES_DIR)/$(1) < tests/cases/$(2).patch && \
	$(call expect_failure,$(1),$(PYTHON) scripts/bench_sim --test $(3) --period 8.47 \
		--out $(CASES_DIR)/$(1)/$(3) --rtl $(CASES_DIR)/$(1)/rtl --simulator '$(BENCH_SIM_COMMAND)')

case-bench-clear_SAYS := offset window 31, read at line 5293: OFFSET_0 reads 04180000, expected 00000000
case-bench-clear:
	@$(call bench_fault,$@,clear_at_input,offsets)

case-bench-saturation_SAYS := offset window 20, read at line 3721: OFFSET_0 reads 10000000, expected 70000000
case-bench-saturation:
	@$(call bench_fault,$@,saturation_at_mark,edges)

case-bench-control-cut_SAYS := cut 9.5 ns into cycle 3: STATUS reads 00001202 with the counters zeroed, expected 00001000
case-bench-control-cut:
	@$(call bench_fault,$@,cut_drops_clear,resets)

# DESIGN FILE PAIR
# The grade's copy has a second bench run besides its pixel clock.
case-design-files_SAYS := differs from tests/cases/design_base.json beyond the pixel clock: bench
case-design-files:
	@$(call expect_failure,$@,$(PYTHON) scripts/check_design_files.py --period 7.69 \
		--pair tests/cases/design_base.json tests/cases/design_grade.json)

# CASE FILES
# A copy of the project whose tests/cases holds one case file that the model no longer writes: every
# digit of the first line of workload.exp.hex is moved on by one.
CASES_COPY := $(CASES_DIR)/stale_cases
case-cases-check_SAYS := cases-check: workload.exp.hex differs
case-cases-check:
	@rm -rf $(CASES_COPY) && mkdir -p $(CASES_COPY)/tests
	@for entry in $(filter-out build tests,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(CASES_COPY)/$$entry; done
	@cp -r tests/cases $(CASES_COPY)/tests/cases
	@sed -i '1y/0123456789abcdef/123456789abcdef0/' $(CASES_COPY)/tests/cases/workload.exp.hex
	@$(call expect_failure,$@,$(CASE_MAKE) -C $(CASES_COPY) cases-check BUILD=$(abspath $(CASES_COPY))/build)

# FAULT DAMAGE
# Build steps of the sign-off's faults that need the layout tool. They damage the build folder they are
# given by relative path.
fault-stack-vdd-taps:
	env FAULT_ODB=$(TOP_DIR)/final.odb $(PNR_RUN) tests/faults/stack_vdd_taps.tcl

# CORRELATION
# Sign-off facts and reports and flow and flat readings of one grade, with the flat reading of u_lane2's
# register hold path 30 ps off in the bad case and 5 ps off in the clean one. The lane's worst endpoint
# starts at a port in both, 100 ps under its register path.
case-correlate_SAYS := correlate_timing: FAIL, 1 of 14 readings over 20 ps from the sign-off
case-correlate:
	@rm -rf $(CASES_DIR)/correlate_clean $(CASES_DIR)/correlate_off
	@$(PYTHON) tests/cases/correlate/write_case.py --out $(CASES_DIR)/correlate_clean --offset-ps 5
	@$(PYTHON) tests/cases/correlate/write_case.py --out $(CASES_DIR)/correlate_off --offset-ps 30
	@$(call expect_pass,$@,$(PYTHON) scripts/correlate_timing.py --stage table --grade 118mhz \
		--signoff $(CASES_DIR)/correlate_clean/signoff --out $(CASES_DIR)/correlate_clean/out)
	@$(call expect_failure,$@,$(PYTHON) scripts/correlate_timing.py --stage table --grade 118mhz \
		--signoff $(CASES_DIR)/correlate_off/signoff --out $(CASES_DIR)/correlate_off/out)

# LANE PORT BUDGETS
# Four lanes of a few pins each, read at both grades and corners, and the lane's plain SDC of each grade.
# in_valid arrives 2.5 ns after the lanes' mean clock at slow, against 3.7 ns in the clean case and a
# budget narrowed to 2.0 ns at 130 MHz in the bad one. In the unread case u_lane1's in_valid has no time
# at 118 MHz and the fast corner. In the reference case u_lane2's out_valid lies 50 ps outside its budget
# at 130 MHz and slow, at setup and at hold, and 150 ps inside it with the lane's reference taken the way
# a capture clock is (early for setup, late for hold), so both checks must fail.
ports_case = $(PYTHON) scripts/check_lane_ports.py $(foreach grade,118mhz 130mhz,--lane-sdc $(grade)=$(1)/lane_func_$(grade).sdc \
	$(foreach corner,slow fast,--reading $(grade):$(corner)=$(1)/reading_$(grade)_$(corner).tsv)) --report $(1)/ports.txt --pins $(1)/ports.tsv

case-ports-top_SAYS := check_lane_ports: u_lane2/in_valid setup at 130mhz slow: -0.500 ns against its budget
case-ports-top:
	@rm -rf $(CASES_DIR)/ports_clean $(CASES_DIR)/ports_narrow
	@$(PYTHON) tests/cases/ports/write_case.py --out $(CASES_DIR)/ports_clean
	@$(PYTHON) tests/cases/ports/write_case.py --out $(CASES_DIR)/ports_narrow --budget-ns 2.0
	@$(call expect_pass,$@,$(call ports_case,$(CASES_DIR)/ports_clean))
	@$(call expect_failure,$@,$(call ports_case,$(CASES_DIR)/ports_narrow))

case-ports-unread_SAYS := check_lane_ports: u_lane1/in_valid is neither excluded nor read at 118mhz fast (untimed)
case-ports-unread:
	@rm -rf $(CASES_DIR)/ports_unread
	@$(PYTHON) tests/cases/ports/write_case.py --out $(CASES_DIR)/ports_unread --unread
	@$(call expect_failure,$@,$(call ports_case,$(CASES_DIR)/ports_unread))

case-ports-reference_SAYS := check_lane_ports: FAIL, pin checks outside their budgets: 2, other problems: 0
case-ports-reference:
	@rm -rf $(CASES_DIR)/ports_reference
	@$(PYTHON) tests/cases/ports/write_case.py --out $(CASES_DIR)/ports_reference --capture-reference
	@$(call expect_failure,$@,$(call ports_case,$(CASES_DIR)/ports_reference))

# A flop between the lanes must fail the channel check, and a repeater there and a flop in a strip must pass.
case-channels-top_SAYS := check_top_channels: FAIL, 1 cells of other logic between the lanes
case-channels-top:
	@$(call expect_pass,$@,$(PYTHON) scripts/check_top_channels.py --def tests/cases/channels/good.def \
		--lef tests/cases/channels/lane.lef)
	@$(call expect_failure,$@,$(PYTHON) scripts/check_top_channels.py --def tests/cases/channels/bad.def \
		--lef tests/cases/channels/lane.lef)

# TOP FLOORPLAN
# Copies of the placed top's DEF from the build folder, one as it is, one with res_data_1 mirrored onto the
# west edge at the same heights and one with u_lane1 and u_lane2 changing places. Each copy goes in a case
# folder with the top's chains and is read through the check's own target. The cases need the placed top
# (make place-top) and fail without it.
FLOORPLAN_CASES := $(CASES_DIR)/floorplan_top
# $(call floorplan_case,case,options of the DEF writer)
floorplan_case = rm -rf $(FLOORPLAN_CASES)/$(1) && mkdir -p $(FLOORPLAN_CASES)/$(1)/$(TOP) && \
	cp $(TOP_DIR)/scan_chains.txt $(FLOORPLAN_CASES)/$(1)/$(TOP)/ && \
	$(PYTHON) tests/cases/floorplan_top.py --def $(TOP_DIR)/place_detail.def \
		--out $(FLOORPLAN_CASES)/$(1)/$(TOP)/place_detail.def $(2)
floorplan_check = $(CASE_MAKE) check-floorplan-top BUILD=$(FLOORPLAN_CASES)/$(1) TOP_LANE_LEF=$(TOP_LANE_LEF)

case-floorplan-top_SAYS := FAIL east edge beside u_lane1: 64 of 69 pins elsewhere
case-floorplan-top:
	@$(call floorplan_case,clean,)
	@$(call floorplan_case,bus_west,--bus-west res_data_1)
	@$(call expect_pass,$@,$(call floorplan_check,clean))
	@$(call expect_failure,$@,$(call floorplan_check,bus_west))

case-floorplan-order_SAYS := FAIL u_lane1 lies south of u_lane2, expected u_lane0 at the north to u_lane3 at the south
case-floorplan-order:
	@$(call floorplan_case,lanes_swapped,--swap u_lane1 u_lane2)
	@$(call expect_failure,$@,$(call floorplan_check,lanes_swapped))

# A block whose TopMetal2 fill lies 0.73 um from a strap of the top that reaches into its outline; the clean
# layout ends the strap 1 um outside it.
case-interface-top_SAYS := check_interface_drc: FAIL, markers TM2Fil.c 8 in 2 window runs
case-interface-top:
	@rm -rf $(CASES_DIR)/interface && $(PYTHON) tests/cases/tm2_fill_edge.py --out $(CASES_DIR)/interface
	@$(call expect_pass,$@,$(call interface_drc,$(CASES_DIR)/interface/tm2_fill_edge_clean.gds,tm2_fill_edge,block_case,$(CASES_DIR)/interface/clean))
	@$(call expect_failure,$@,$(call interface_drc,$(CASES_DIR)/interface/tm2_fill_edge_bad.gds,tm2_fill_edge,block_case,$(CASES_DIR)/interface/bad))
