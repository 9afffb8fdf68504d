# SIMULATION CHECKS
# The scripts take the simulator as a command with {files} and {top}, filled in per run, and the
# testbench's with {plusargs} as well.
SIM_COMMAND = $(call SIM_RUN,{files},{top}) $(SIM_ZERO_DELAY)

.PHONY: scan-sim reset-sim

# Scan shift through every chain of the placed lane, and of the top once its chains are stitched.
# SCAN_SIM_STAGE=final shifts the final netlists instead, with the clock tree, its gate copies and the
# repair buffers in.
SCAN_SIM_STAGE ?= place_detail
scan-sim:
	$(PYTHON) scripts/scan_shift_sim --build $(BUILD) --out $(BUILD)/scan_sim_$(SCAN_SIM_STAGE) --simulator '$(SIM_COMMAND)' \
		--lane-netlist $(BUILD)/arc_lane/$(SCAN_SIM_STAGE).v --top-netlist $(BUILD)/mekong_arc/$(SCAN_SIM_STAGE).v

# RTL top from an unknown start through both resets and a few hundred clocks of traffic
reset-sim:
	$(PYTHON) scripts/reset_sim --out $(BUILD)/reset_sim --simulator '$(SIM_COMMAND)'

# TESTBENCH IN FOUR STATES
# One run of the testbench on the RTL with the kit's cell and memory models, for example
# make bench-four-state TEST=edges PERIOD=7.69
TEST ?= workload
PERIOD ?= 8.47
BENCH_SIM_COMMAND = $(call SIM_BENCH,{files},{top},{plusargs})

.PHONY: bench-four-state
bench-four-state:
	$(PYTHON) scripts/bench_sim --test $(TEST) --period $(PERIOD) \
		--out $(BUILD)/bench_four_state/$(TEST)_$(PERIOD) --simulator '$(BENCH_SIM_COMMAND)'

# RESET-DOMAIN CROSSINGS
# Each level's final netlist against the specification's list of crossings, in functional mode. The top
# takes each lane as a block cleared by the net on its rst_n pin.
RESETS_LIBS := --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	--liberty $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
RESETS_SPEC ?= doc/plan.rst
RESETS_LANE_NETLIST ?= $(BUILD)/arc_lane/final.v
RESETS_TOP_NETLIST ?= $(BUILD)/mekong_arc/final.v
RESETS_BLOCK_NETLIST ?= $(RESETS_LANE_NETLIST)
# $(call check_resets,netlist,spec,resets,extra options)
check_resets = $(PYTHON) scripts/check_reset_domains.py --netlist $(1) --spec $(2) $(RESETS_LIBS) \
	$(foreach reset,$(3),--reset $(reset)) --constant test_mode=0 --constant scan_en=0 $(4)

.PHONY: check-resets-lane check-resets-top check-resets-case
check-resets-lane:
	$(call check_resets,$(RESETS_LANE_NETLIST),$(RESETS_SPEC),rst_n)

check-resets-top:
	$(call check_resets,$(RESETS_TOP_NETLIST),$(RESETS_SPEC),pix_rst_n hresetn,\
		--block arc_lane=$(RESETS_BLOCK_NETLIST) --block-reset rst_n --block-clock clk)

# Every bad case must fail with its own message, and the good case must pass.
RESETS_CASES := tests/cases/reset_domains
RESETS_CASE_DIR := $(BUILD)/check_resets_case
RESETS_COMMA := ,
# $(call resets_case,name,netlist,table,expected line)
resets_case = ! $(call check_resets,$(RESETS_CASES)/$(2),$(RESETS_CASES)/$(3),ra_n rb_n) \
		> $(RESETS_CASE_DIR)/$(1).log 2>&1 && \
	grep -qxF '$(4)' $(RESETS_CASE_DIR)/$(1).log || { cat $(RESETS_CASE_DIR)/$(1).log; \
		echo "check-resets-case: $(1) did not fail with: $(4)"; exit 1; }

check-resets-case:
	rm -rf $(RESETS_CASE_DIR) && mkdir -p $(RESETS_CASE_DIR)
	$(call check_resets,$(RESETS_CASES)/good.v,$(RESETS_CASES)/good.rst,ra_n rb_n) > $(RESETS_CASE_DIR)/good.log 2>&1 || \
		{ cat $(RESETS_CASE_DIR)/good.log; echo "check-resets-case: the good case failed"; exit 1; }
	grep -qxF 'check_reset_domains: PASS, 3 crossings, each listed and handled' $(RESETS_CASE_DIR)/good.log
	$(call resets_case,unlisted,unlisted.v,good.rst,check_reset_domains: FAIL$(RESETS_COMMA) 1 crossing unlisted)
	$(call resets_case,sampling_two,sampling_two.v,good.rst,check_reset_domains: FAIL$(RESETS_COMMA) 2 crossings without the handling of their row)
	grep -q 'u_a.flag reaches 2 flops (u_b.flag_copy, u_b.flag_sample)' $(RESETS_CASE_DIR)/sampling_two.log
	$(call resets_case,unmatched,good.v,unmatched.rst,check_reset_domains: FAIL$(RESETS_COMMA) 1 row matching nothing)
	$(call resets_case,missing,missing.v,good.rst,check_reset_domains: FAIL$(RESETS_COMMA) cannot read the netlist $(RESETS_CASES)/missing.v: No such file or directory)
	$(call resets_case,unknown_cell,unknown_cell.v,good.rst,check_reset_domains: FAIL$(RESETS_COMMA) 1 instance of a cell that no Liberty file or block describes: sg13g2_buf_99)
	$(call resets_case,no_table,good.v,no_table.rst,check_reset_domains: FAIL$(RESETS_COMMA) the subsection "Reset-domain crossings" of $(RESETS_CASES)/no_table.rst holds no list-table)
	$(call check_resets,$(RESETS_CASES)/held_closing.v,$(RESETS_CASES)/closing.rst,ra_n rb_n) > $(RESETS_CASE_DIR)/held_closing.log 2>&1 || \
		{ cat $(RESETS_CASE_DIR)/held_closing.log; echo "check-resets-case: the closing-gate case failed"; exit 1; }
	$(call resets_case,held_open,held_open.v,closing.rst,check_reset_domains: FAIL$(RESETS_COMMA) 2 crossings without the handling of their row)
	@echo "check-resets-case: the two good cases passed and the seven bad cases failed with their messages"
