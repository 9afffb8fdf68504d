# POWER BREAKDOWN
# Each sign-off run's workload power, split by group at both levels and by unit in the lane, from the power
# table that the run's power check wrote. The run folders can be pointed elsewhere, one at a time or all
# through POWER_INPUTS.
POWER_INPUTS ?= $(BUILD)/signoff
POWER_RUNS := arc_lane arc_lane_130mhz mekong_arc mekong_arc_130mhz
POWER_arc_lane ?= $(POWER_INPUTS)/arc_lane
POWER_arc_lane_130mhz ?= $(POWER_INPUTS)/arc_lane_130mhz
POWER_mekong_arc ?= $(POWER_INPUTS)/mekong_arc
POWER_mekong_arc_130mhz ?= $(POWER_INPUTS)/mekong_arc_130mhz

# Both grades of a level sign off one layout, so a run folder without its own exported netlist takes the
# other grade's. The script fails on a netlist whose instances differ from the run's power table.
power_netlist = $(firstword $(wildcard $(POWER_$(1))/layout/final.v) $(POWER_$(2))/layout/final.v)
POWER_NETLIST_arc_lane ?= $(call power_netlist,arc_lane,arc_lane_130mhz)
POWER_NETLIST_arc_lane_130mhz ?= $(call power_netlist,arc_lane_130mhz,arc_lane)
POWER_NETLIST_mekong_arc ?= $(call power_netlist,mekong_arc,mekong_arc_130mhz)
POWER_NETLIST_mekong_arc_130mhz ?= $(call power_netlist,mekong_arc_130mhz,mekong_arc)

POWER_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_OUT ?= $(BUILD)/power/breakdown.rst
POWER_SCRIPT := $(PYTHON) scripts/power_breakdown.py --liberty $(POWER_LIBERTY)

.PHONY: power-breakdown power-breakdown-case
power-breakdown:
	$(POWER_SCRIPT) --out $(POWER_OUT) \
		$(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_$(run)) --netlist $(run)=$(POWER_NETLIST_$(run)))

# BAD INPUTS
# One small lane run, clean, and with each of its power tables from tests/cases/power. The script must
# pass on the clean run and fail on each other with its message.
POWER_CASES := tests/cases/power
POWER_CASE_DIR := $(BUILD)/power_case
POWER_CASE_NAMES := clean unparsed mismatch no_column unknown_cell
# $(call power_case,case): the script on the case's run folder, its output in the case's log
power_case = $(POWER_SCRIPT) --run $(1)=$(POWER_CASE_DIR)/$(1) --netlist $(1)=$(POWER_CASES)/final.v \
	--out $(POWER_CASE_DIR)/$(1)/breakdown.rst > $(POWER_CASE_DIR)/$(1).log 2>&1

power-breakdown-case:
	@rm -rf $(POWER_CASE_DIR)
	@for case in $(POWER_CASE_NAMES) missing; do \
		mkdir -p $(POWER_CASE_DIR)/$$case/power && \
		cp $(POWER_CASES)/report.json $(POWER_CASE_DIR)/$$case/ && \
		cp $(POWER_CASES)/clocks.log $(POWER_CASE_DIR)/$$case/power/ || exit 1; \
	done
	@cp $(POWER_CASES)/instances.tsv $(POWER_CASE_DIR)/clean/power/instances.tsv
	@for case in $(filter-out clean,$(POWER_CASE_NAMES)); do \
		cp $(POWER_CASES)/$$case.tsv $(POWER_CASE_DIR)/$$case/power/instances.tsv || exit 1; \
	done
	$(call power_case,clean) || { cat $(POWER_CASE_DIR)/clean.log; exit 1; }
	grep -q "^power_breakdown: PASS, 1 run adds up" $(POWER_CASE_DIR)/clean.log
	grep -q "^clean,units,SAD bank,total_mw,0.011" $(POWER_CASE_DIR)/clean/breakdown.csv
	! $(call power_case,unparsed)
	cat $(POWER_CASE_DIR)/unparsed.log
	grep -q "instances.tsv:6: cannot parse 'Warning: _002_/B has no activity" $(POWER_CASE_DIR)/unparsed.log
	! $(call power_case,mismatch)
	cat $(POWER_CASE_DIR)/mismatch.log
	grep -q "^power_breakdown: FAIL, mismatch: the groups add up to 0.024502 mW, and the sign-off's power_mw is 0.022502" \
		$(POWER_CASE_DIR)/mismatch.log
	! $(call power_case,no_column)
	cat $(POWER_CASE_DIR)/no_column.log
	grep -q "instances.tsv has no column leakage_w$$" $(POWER_CASE_DIR)/no_column.log
	! $(call power_case,unknown_cell)
	cat $(POWER_CASE_DIR)/unknown_cell.log
	grep -q "^power_breakdown: FAIL, unknown_cell: no class for output1 of cell sg13g2_buf_32" \
		$(POWER_CASE_DIR)/unknown_cell.log
	! $(call power_case,missing)
	cat $(POWER_CASE_DIR)/missing.log
	grep -q "^power_breakdown: FAIL, cannot read the power table .*/missing/power/instances.tsv" $(POWER_CASE_DIR)/missing.log
	@echo "power-breakdown-case: the script passed on the clean run and failed on each of the 5 bad ones"

# POWER WINDOW
# The power check reads the full-line-rate part of the workload run. The times in each configuration are
# derived again from the bench at both periods, and must match to the ps.
POWER_WINDOW_DIR := $(BUILD)/power_window
POWER_WINDOW_SCRIPT := $(PYTHON) scripts/power_window/window.py
POWER_WINDOW_CONFIGS := 8.47=signoff/arc_lane.toml 7.69=signoff/arc_lane_130mhz.toml \
	8.47=signoff/mekong_arc.toml 7.69=signoff/mekong_arc_130mhz.toml
SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: power-window power-window-case
power-window:
	$(POWER_WINDOW_SCRIPT) --out $(POWER_WINDOW_DIR) --platform $(PLATFORM_DIR) --sram $(SRAM_MODELS) \
		--period 8.47 --period 7.69 $(addprefix --config ,$(POWER_WINDOW_CONFIGS))

# A window one clock late and a configuration without one must each fail with their message.
power-window-case: power-window
	! $(POWER_WINDOW_SCRIPT) --out $(POWER_WINDOW_DIR)/case --derived $(POWER_WINDOW_DIR)/window.json \
		--period 7.69 --config 7.69=tests/cases/power_window/shifted.toml > $(POWER_WINDOW_DIR)/shifted.log
	cat $(POWER_WINDOW_DIR)/shifted.log
	grep -q "power.from_ns is 13161.435, the run gives 13153.745" $(POWER_WINDOW_DIR)/shifted.log
	! $(POWER_WINDOW_SCRIPT) --out $(POWER_WINDOW_DIR)/case --derived $(POWER_WINDOW_DIR)/window.json \
		--period 7.69 --config 7.69=tests/cases/power_window/missing.toml > $(POWER_WINDOW_DIR)/missing.log
	cat $(POWER_WINDOW_DIR)/missing.log
	grep -q "power.from_ns is None, the run gives 13153.745" $(POWER_WINDOW_DIR)/missing.log

# REGISTER GROUPS
# Flip-flops by register group, with their clocks and power, from the power check of each run, and the
# clock gating candidates costed on the 130 MHz runs. GROUPS_PREFIX picks other runs of the same
# configurations, such as those whose power check counts activity in the workload's full-rate window.
GROUPS_INPUTS ?= $(POWER_INPUTS)
GROUPS_PREFIX ?=
GROUPS_RUNS := arc_lane arc_lane_130mhz mekong_arc_130mhz
GROUPS_ESTIMATE := arc_lane_130mhz mekong_arc_130mhz
GROUPS_OUT ?= runs/register_groups.rst
GROUPS_MEMORY_LIBERTY ?= $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
groups_folder = $(GROUPS_INPUTS)/$(GROUPS_PREFIX)$(1)
groups_netlist = $(firstword $(wildcard $(call groups_folder,$(1))/layout/final.v) $(BUILD)/$(2)/final.v)
GROUPS_SCRIPT := $(PYTHON) scripts/register_groups.py --liberty $(POWER_LIBERTY)

.PHONY: register-groups register-groups-case
register-groups:
	$(GROUPS_SCRIPT) --memory-liberty $(GROUPS_MEMORY_LIBERTY) --out $(GROUPS_OUT) \
		$(foreach run,$(GROUPS_RUNS),--run $(GROUPS_PREFIX)$(run)=$(call groups_folder,$(run)) \
			--netlist $(GROUPS_PREFIX)$(run)=$(call groups_netlist,$(run),$(patsubst %_130mhz,%,$(run)))) \
		$(foreach run,$(GROUPS_ESTIMATE),--estimate $(GROUPS_PREFIX)$(run))

# One small lane run, clean, with an extra flip-flop in its power table and without one clock pin's
# activity. The script must pass on the clean run and fail on each other with its message.
GROUPS_CASES := tests/cases/register_groups
GROUPS_CASE_DIR := $(BUILD)/register_groups_case
# $(call groups_case,case): the script on the case's run folder, its output in the case's log
groups_case = $(GROUPS_SCRIPT) --run $(1)=$(GROUPS_CASE_DIR)/$(1) --netlist $(1)=$(POWER_CASES)/final.v \
	--out $(GROUPS_CASE_DIR)/$(1)/register_groups.rst > $(GROUPS_CASE_DIR)/$(1).log 2>&1

register-groups-case:
	@rm -rf $(GROUPS_CASE_DIR)
	@for case in clean extra_flop no_clock; do \
		mkdir -p $(GROUPS_CASE_DIR)/$$case/power $(GROUPS_CASE_DIR)/$$case/activity && \
		cp $(POWER_CASES)/clocks.log $(POWER_CASES)/instances.tsv $(GROUPS_CASE_DIR)/$$case/power/ && \
		cp $(GROUPS_CASES)/activity.tcl $(GROUPS_CASE_DIR)/$$case/activity/ || exit 1; \
	done
	@cp $(GROUPS_CASES)/extra_flop.tsv $(GROUPS_CASE_DIR)/extra_flop/power/instances.tsv
	@cp $(GROUPS_CASES)/no_clock.tcl $(GROUPS_CASE_DIR)/no_clock/activity/activity.tcl
	$(call groups_case,clean) || { cat $(GROUPS_CASE_DIR)/clean.log; exit 1; }
	grep -q "^register_groups: PASS, 1 run within 0.001 mW" $(GROUPS_CASE_DIR)/clean.log
	grep -q "^clean,SAD bank,u_sad_bank.sum_q,1,clk,1.0000,0.5000,0.006001,0.000000,0.005000,0.011001$$" \
		$(GROUPS_CASE_DIR)/clean/register_groups.csv
	! $(call groups_case,extra_flop)
	cat $(GROUPS_CASE_DIR)/extra_flop.log
	grep -q "^register_groups: FAIL, extra_flop: the flip-flops in the tables add up to 0.011501 mW, and the flip-flop rows of the power table to 0.017502 mW" \
		$(GROUPS_CASE_DIR)/extra_flop.log
	! $(call groups_case,no_clock)
	cat $(GROUPS_CASE_DIR)/no_clock.log
	grep -q "^register_groups: FAIL, no_clock: no activity for valid_q\[1\]\$$_DFF_PN0_.CLK$$" $(GROUPS_CASE_DIR)/no_clock.log
	@echo "register-groups-case: the script passed on the clean run and failed on each of the 2 bad ones"
