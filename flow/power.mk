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

.PHONY: power-breakdown
power-breakdown:
	$(POWER_SCRIPT) --out $(POWER_OUT) \
		$(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_$(run)) --netlist $(run)=$(POWER_NETLIST_$(run)))
