# MINIMUM RESET LENGTH
# The RTL top with every flop at a random value through both resets at power-up, then each reset alone
# and both together in every cycle of every transfer between the clocks, each pulse exactly 40 ns.
# Each seed runs the whole set of cases at each pixel period, two simulations at a time.
RESET_MINIMUM_PERIODS ?= 8.47 7.69
RESET_MINIMUM_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_MINIMUM_JOBS ?= 2
RESET_MINIMUM_THREADS ?= 2
RESET_MINIMUM_SIM = $(call SIM_BENCH,{files},{top},{plusargs}) $(call SIM_RANDOM_START,{seed},mekong_arc)
# $(call reset_minimum,output folder,options)
reset_minimum = $(PYTHON) scripts/reset_minimum --out $(1) --simulator '$(RESET_MINIMUM_SIM)' \
	--jobs $(RESET_MINIMUM_JOBS) $(2)

.PHONY: reset-minimum case-reset-minimum
reset-minimum case-reset-minimum: THREADS = $(RESET_MINIMUM_THREADS)

reset-minimum:
	@$(call reset_minimum,$(BUILD)/reset_minimum,--periods $(RESET_MINIMUM_PERIODS) --seeds $(RESET_MINIMUM_SEEDS))

# Two copies of the RTL: one whose FIFO read pointer keeps its value through a reset, which the
# power-up run must find, and one whose reset synchronizers have lost their first stage, which the
# run of the cases must find. The make target reads rtl/ only, so the script is run with each copy.
RESET_MINIMUM_CASES := $(CASES_DIR)/reset_minimum
case-reset-minimum-pointer_SAYS := after power-up: SUM_LEVEL: OKAY 0000000c after 0 wait states, expected OKAY 00000000
case-reset-minimum-sync_SAYS := SUM_LEVEL after pix_rst_n alone, address phase ending at P+2: OKAY 00000000 after 0 wait states, expected two-cycle ERROR

case-reset-minimum:
	@rm -rf $(RESET_MINIMUM_CASES) && mkdir -p $(RESET_MINIMUM_CASES)/pointer $(RESET_MINIMUM_CASES)/sync
	@cp -r rtl $(RESET_MINIMUM_CASES)/pointer/rtl && cp -r rtl $(RESET_MINIMUM_CASES)/sync/rtl
	@patch -s -p1 -d $(RESET_MINIMUM_CASES)/pointer < tests/cases/reset_minimum_read_pointer.patch
	@patch -s -p1 -d $(RESET_MINIMUM_CASES)/sync < tests/cases/reset_minimum_sync_short.patch
	@failed=0; \
	( $(call expect_failure,case-reset-minimum-pointer,$(call reset_minimum,$(RESET_MINIMUM_CASES)/pointer/run,\
		--rtl $(RESET_MINIMUM_CASES)/pointer/rtl --part powerup --periods 8.47 --seeds 1)) ) || failed=1; \
	( $(call expect_failure,case-reset-minimum-sync,$(call reset_minimum,$(RESET_MINIMUM_CASES)/sync/run,\
		--rtl $(RESET_MINIMUM_CASES)/sync/rtl --periods 7.69 --seeds 1)) ) || failed=1; \
	if [ $$failed = 0 ]; then echo "PASS case-reset-minimum: 2 planted faults, 2 runs failed with their messages, seed 1"; \
	else echo "FAIL case-reset-minimum: a planted fault was not found"; exit 1; fi
