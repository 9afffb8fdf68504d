# RESET TESTS
# Design review rows X3 and X4. Two simulations run side by side with two threads each, and each target
# ends on a line of PASS or FAIL. The case targets need flow/cases.mk.
RESET_TESTS_COMMAND = $(call SIM_BENCH_PINNED,{files},{top},{plusargs})

.PHONY: reset-x3 reset-x4 case-reset-x3 case-reset-x4
reset-x3 reset-x4 case-reset-x3 case-reset-x4: THREADS := 2

# FIFO REGISTERS AGAINST A PIXEL RESET
# SUM_LEVEL, SUM_HEAD and SUM_POP each read with a 40 ns pixel reset stepped by 0.25 ns from two hclk
# periods before the edge that ends the address phase to 2 ns after the data phase, on the RTL
X3_PERIODS ?= 8.47 7.69

reset-x3:
	@$(PYTHON) scripts/fifo_reset_sim --period $(X3_PERIODS) --out $(BUILD)/reset_x3 \
		--simulator '$(RESET_TESTS_COMMAND)'

# LEAVING TEST MODE
# A state loaded through every scan chain of the final netlists, then test mode left with both resets
# and without them
X4_TOP_NETLIST ?= $(BUILD)/mekong_arc/final.v
X4_LANE_NETLIST ?= $(BUILD)/arc_lane/final.v
X4_PERIOD ?= 7.69
X4_SEED ?= 1

reset-x4:
	@$(PYTHON) scripts/test_exit_sim --build $(BUILD) --top-netlist $(X4_TOP_NETLIST) \
		--lane-netlist $(X4_LANE_NETLIST) --period $(X4_PERIOD) --seed $(X4_SEED) --out $(BUILD)/reset_x4 \
		--simulator '$(RESET_TESTS_COMMAND)'

# CASES
# A copy of the RTL whose fifo_alive takes the read side's reset one hclk edge late, so that a read
# whose address phase ends one edge after the assertion is answered OKAY with 0.
case-reset-x3_SAYS := SUM_LEVEL, pixel reset at -19.75 ns: OKAY 0x00000000, expected two-cycle ERROR
case-reset-x3:
	@rm -rf $(CASES_DIR)/reset_x3 && mkdir -p $(CASES_DIR)/reset_x3
	@cp -r rtl $(CASES_DIR)/reset_x3/rtl
	@patch -s -p1 -d $(CASES_DIR)/reset_x3 < tests/cases/fifo_alive_late.patch
	@{ $(call expect_failure,$@,$(PYTHON) scripts/fifo_reset_sim --period 8.47 --register SUM_LEVEL \
		--rtl $(CASES_DIR)/reset_x3/rtl --out $(CASES_DIR)/reset_x3/sim --simulator '$(RESET_TESTS_COMMAND)'); } \
		&& echo PASS || { echo FAIL; exit 1; }

# A copy of the top's netlist whose held request flop has its RESET_B tied high, run with both resets,
# and the loaded state without the request or the pointer gap, run without them.
case-reset-x4_SAYS := u_ahb_slave.request: Q 1 and RESET_B 1 with both resets held
case-reset-x4-no-hang_SAYS := STATUS answered with response 0
case-reset-x4:
	@rm -rf $(CASES_DIR)/reset_x4 && mkdir -p $(CASES_DIR)/reset_x4
	@sed -f tests/cases/request_reset_cut.sed $(X4_TOP_NETLIST) > $(CASES_DIR)/reset_x4/final.v
	@{ $(call expect_failure,$@,$(PYTHON) scripts/test_exit_sim --build $(BUILD) --run with_resets \
		--top-netlist $(CASES_DIR)/reset_x4/final.v --lane-netlist $(X4_LANE_NETLIST) --period $(X4_PERIOD) \
		--seed $(X4_SEED) --out $(CASES_DIR)/reset_x4/cut --simulator '$(RESET_TESTS_COMMAND)') && \
	$(call expect_failure,case-reset-x4-no-hang,$(PYTHON) scripts/test_exit_sim --build $(BUILD) \
		--run without_resets --no-hang-state --top-netlist $(X4_TOP_NETLIST) --lane-netlist $(X4_LANE_NETLIST) \
		--period $(X4_PERIOD) --seed $(X4_SEED) --out $(CASES_DIR)/reset_x4/no_hang \
		--simulator '$(RESET_TESTS_COMMAND)') && \
	grep -qF "SUM_LEVEL read 1: response 0 after 0 waits with 00000000, OKAY with 27 expected" \
		$(CASES_DIR)/case-reset-x4-no-hang.log; } && echo PASS || { echo FAIL; exit 1; }
