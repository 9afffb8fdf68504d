# TOP
TOP := mekong_arc
TOP_DIR := $(BUILD)/$(TOP)
TOP_NETLIST ?= $(TOP_DIR)/synth/$(TOP).v
TOP_LANE_LEF ?= $(BUILD)/arc_lane/views/arc_lane.lef
TOP_LANE_LIB ?= $(BUILD)/arc_lane/views/arc_lane_slow.lib
ifndef TOP_RTL
TOP_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
endif
TOP_TARGETS := synth-top floorplan-top scan-swap-top pdn-top place-global-top scan-stitch-top place-top ir-top \
	cts-top finish-place-top route-top eco-top final-top gds-top picture-placed-top picture-top \
	check-top check-tm2-top check-timing-top check-ports-top check-ir-top check-spares-top check-decap-top check-antenna-top \
	views-top rc-top sdc-top correlate check-floorplan-top top-help

$(TOP_TARGETS): export DESIGN_NAME := $(TOP)
$(TOP_TARGETS): export RESULTS_DIR := $(TOP_DIR)
$(TOP_TARGETS): export REPORTS_DIR := $(TOP_DIR)/reports
$(TOP_TARGETS): export SDC_FILE := flow/$(TOP).sdc
$(TOP_TARGETS): export NETLIST := $(TOP_NETLIST)
$(TOP_TARGETS): export ADDITIONAL_LEFS := $(TOP_LANE_LEF)
$(TOP_TARGETS): export LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LANE_LIB)
$(TOP_TARGETS): export MIN_ROUTING_LAYER := Metal2
$(TOP_TARGETS): export MAX_ROUTING_LAYER := TopMetal1

# Four chains of the top's own, chains 20 to 23, each in one clock domain.
$(TOP_TARGETS): export SCAN_FIRST_CHAIN := 20
$(TOP_TARGETS): export SCAN_CHAINS := 4
$(TOP_TARGETS): export SCAN_CHAIN_LIMIT := 1000

# Repeaters stay this far, in um, from the halo wires in the channels
$(TOP_TARGETS): export HALO_WINDOW_MARGIN := 10

# Back-end stages repair and report at the slow and the fast corner.
TOP_LANE_FAST_LIB ?= $(BUILD)/arc_lane/views/arc_lane_fast.lib
$(TOP_TARGETS): export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LANE_LIB)
$(TOP_TARGETS): export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_LANE_FAST_LIB)

# Clock tree and repair
$(TOP_TARGETS): export CTS_MAX_SKEW := 0.15
$(TOP_TARGETS): export HOLD_MARGIN := 0.15
$(TOP_TARGETS): export CTS_MAX_SLEW := 0.2

# Wires between the strips run up to 3.5 mm, so they get a repeater at least every 1 mm (in um)
$(TOP_TARGETS): export MAX_WIRE_LENGTH := 1000

# Setup slack kept in hand at global route, for what extraction adds on long top-level wires
$(TOP_TARGETS): export ROUTE_SETUP_MARGIN := 0.3

# Antenna repair margin in percent, and the share of free row space given to decap
$(TOP_TARGETS): export ANTENNA_MARGIN := 20
$(TOP_TARGETS): export DECAP_SHARE := 0.55

# Threads of the detailed router, fixed like the other layout stages
$(TOP_TARGETS): export ROUTE_THREADS := $(FLOW_THREADS)

# Spare groups: share of the top's cell area when they are placed, and the farthest a flop may lie from
# a group, in um. Clock tree, routing and ECO repair add cells afterwards, which took a 1.5% share down to
# 1.48% of the final cell area, so they are placed at 1.7% and the final layout is held to 1.5%.
$(TOP_TARGETS): export SPARE_AREA_PCT := 1.7
SPARE_FINAL_PCT := 1.5
$(TOP_TARGETS): export SPARE_REACH := 150

TOP_INPUTS := flow/common.tcl flow/top/channels.tcl $(PNR_HOOKS) flow/$(TOP).sdc $(TECH_LEF) $(SC_LEF) $(TOP_LANE_LEF) $(TOP_LANE_LIB)
TOP_VARS := $(PNR_VARS) NETLIST MIN_ROUTING_LAYER MAX_ROUTING_LAYER MAX_WIRE_LENGTH TM2_STRAP_WIDTH

.PHONY: $(TOP_TARGETS)

# SYNTHESIS
# The lanes are black boxes bound to the placed lane's slow timing view.
$(TOP_TARGETS): export SYNTH_DIR := $(TOP_DIR)/synth
$(TOP_TARGETS): export RTL_FILES := $(TOP_RTL)
$(TOP_TARGETS): export SYNTH_BLACKBOXES := arc_lane

# The lane is made by a make of its own, so that none of the top's settings reach its stages.
synth-top:
	@env -u SYNTH_BLACKBOXES $(MAKE) --no-print-directory views-lane
	@$(call run_stage,$(TOP),synth,$(TOP_RTL) $(SYNTH_SCRIPT) $(SDC_FILE) $(TECH_LEF) $(SC_LEF) $(TOP_LANE_LEF) $(TOP_LANE_LIB), \
		DESIGN_NAME RTL_FILES LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS KEEP_CELL NUM_CORES SYNTH_BLACKBOXES, \
		$(TOP_NETLIST),$(call SYNTH_RUN,$(TOP_DIR)/synth/run_record.json))

$(TOP_NETLIST): synth-top

floorplan-top: $(TOP_NETLIST)
	@$(call run_stage,$(TOP),floorplan,$(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_INPUTS),$(TOP_VARS), \
		$(TOP_DIR)/floorplan.odb $(TOP_DIR)/reports/floorplan.txt, \
		env ODB_IN= ODB_OUT=$(TOP_DIR)/floorplan.odb $(PNR_RUN) flow/top/floorplan.tcl)

scan-swap-top: floorplan-top
	@$(call run_stage,$(TOP),scan_swap,$(TOP_DIR)/floorplan.odb flow/top/scan_swap.tcl $(TOP_INPUTS),$(TOP_VARS), \
		$(TOP_DIR)/scan_swap.odb $(TOP_DIR)/scan_swap.def $(TOP_DIR)/reports/scan_swap.txt, \
		env ODB_IN=$(TOP_DIR)/floorplan.odb ODB_OUT=$(TOP_DIR)/scan_swap.odb $(PNR_RUN) flow/top/scan_swap.tcl)

pdn-top: scan-swap-top
	@$(call run_stage,$(TOP),pdn,$(TOP_DIR)/scan_swap.odb flow/top/pdn.tcl $(TOP_INPUTS),$(TOP_VARS), \
		$(TOP_DIR)/pdn.odb $(TOP_DIR)/taps.txt $(TOP_DIR)/reports/pdn.txt, \
		env ODB_IN=$(TOP_DIR)/scan_swap.odb ODB_OUT=$(TOP_DIR)/pdn.odb $(PNR_RUN) flow/top/pdn.tcl)

place-global-top: pdn-top
	@$(call run_stage,$(TOP),place_global,$(TOP_DIR)/pdn.odb flow/top/place_global.tcl $(TOP_INPUTS),$(TOP_VARS), \
		$(TOP_DIR)/place_global.odb $(TOP_DIR)/reports/place_global.txt, \
		env ODB_IN=$(TOP_DIR)/pdn.odb ODB_OUT=$(TOP_DIR)/place_global.odb $(PNR_RUN) flow/top/place_global.tcl)

scan-stitch-top: place-global-top
	@$(call run_stage,$(TOP),scan_stitch,$(TOP_DIR)/place_global.odb flow/top/scan_stitch.tcl $(TOP_INPUTS), \
		$(TOP_VARS) SCAN_FIRST_CHAIN SCAN_CHAINS SCAN_CHAIN_LIMIT, \
		$(TOP_DIR)/scan_stitch.odb $(TOP_DIR)/scan_chains.txt $(TOP_DIR)/reports/scan_stitch.txt, \
		env ODB_IN=$(TOP_DIR)/place_global.odb ODB_OUT=$(TOP_DIR)/scan_stitch.odb $(PNR_RUN) flow/top/scan_stitch.tcl)

place-top: scan-stitch-top
	@$(call run_stage,$(TOP),place_detail,$(TOP_DIR)/scan_stitch.odb flow/top/place_detail.tcl $(TOP_INPUTS),$(TOP_VARS) HALO_WINDOW_MARGIN, \
		$(TOP_DIR)/place_detail.odb $(TOP_DIR)/place_detail.def $(TOP_DIR)/reports/place_detail.txt, \
		env ODB_IN=$(TOP_DIR)/scan_stitch.odb ODB_OUT=$(TOP_DIR)/place_detail.odb $(PNR_RUN) flow/top/place_detail.tcl)
	@cat $(TOP_DIR)/reports/place_detail.txt

# $(call top_stage,stage,stage before,extra variables,extra outputs,extra inputs)
top_stage = $(call run_stage,$(TOP),$(1),$(TOP_DIR)/$(2).odb flow/top/$(1).tcl flow/top/corners.tcl $(TOP_INPUTS) \
	$(FAST_LIB_FILES) $(5),$(TOP_VARS) SLOW_LIB_FILES FAST_LIB_FILES $(3),$(TOP_DIR)/$(1).odb $(TOP_DIR)/reports/$(1).txt $(4), \
	env LIB_FILES= ODB_IN=$(TOP_DIR)/$(2).odb ODB_OUT=$(TOP_DIR)/$(1).odb $(PNR_RUN) flow/top/$(1).tcl)

cts-top: place-top
	@$(call top_stage,cts,place_detail,CTS_MAX_SKEW CTS_MAX_SLEW HOLD_MARGIN)
	@cat $(TOP_DIR)/reports/cts.txt $(TOP_DIR)/reports/cts_lanes.txt

finish-place-top: cts-top
	@$(call top_stage,diodes,cts)
	@$(call top_stage,spares,diodes,SPARE_AREA_PCT SPARE_REACH)
	@cat $(TOP_DIR)/reports/diodes.txt $(TOP_DIR)/reports/spares.txt

# Global routing places decap by the drop from the ten taps, which the IR stage writes as voltage sources.
route-top: finish-place-top ir-top
	@$(call top_stage,global_route,spares,ANTENNA_MARGIN DECAP_SHARE ROUTE_SETUP_MARGIN, \
		$(TOP_DIR)/reports/global_route_congestion.rpt,$(TOP_DIR)/VDD.vsrc)
	@cat $(TOP_DIR)/reports/global_route.txt
	@$(call top_stage,detailed_route,global_route,ANTENNA_MARGIN,$(TOP_DIR)/reports/detailed_route_drc.rpt,flow/top/lane_antennas.tcl)
	@cat $(TOP_DIR)/reports/detailed_route.txt

# ECO
# The last timing and limit misses are repaired on the routed database, in rounds against the sign-off's
# extraction with each corner's capacitance scale.
$(TOP_TARGETS): export ECO_CLOCK_SLEW := 0.17
# A register clock pin over this slew at slow gets a buffer of its own (0.185 ns is about 145 ps at the typical
# corner, where the sign-off allows 150).
$(TOP_TARGETS): export ECO_SINK_SLEW := 0.185
$(TOP_TARGETS): export REPAIR_ROUNDS := 3
# The rounds time each corner on the sign-off's own parasitics, and the flow's final report then reads
# each level's worst setup and hold path within 1 ps of the sign-off (run record "Extraction correlation").
# The margins are release 2.1's setup (+0.193 ns) and release 2.2's hold (+0.120 ns) at the top with some
# room, since repair stops at the margin and the lanes' later tree leaves the top's paths less.
$(TOP_TARGETS): export ECO_SETUP_MARGIN := 0.25
$(TOP_TARGETS): export ECO_HOLD_MARGIN := 0.13

eco-top: route-top
	@$(call top_stage,eco,detailed_route,ECO_CLOCK_SLEW ECO_SINK_SLEW REPAIR_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ROUTE_THREADS \
		$(SIGNOFF_RC_VARS),$(TOP_DIR)/reports/eco_rounds.txt,$(SIGNOFF_RC_FILES) flow/top/lane_antennas.tcl)
	@cat $(TOP_DIR)/reports/eco.txt $(TOP_DIR)/reports/eco_rounds.txt

final-top: eco-top
	@$(call top_stage,final,eco,$(SIGNOFF_RC_VARS), \
		$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.sdc $(TOP_DIR)/final.spef \
		$(foreach corner,slow typ fast,$(TOP_DIR)/final_$(corner).spef),$(SIGNOFF_RC_FILES))
	@cat $(TOP_DIR)/reports/final.txt

# GDS
# KLayout streams the DEF, fills the cells from the kit's GDS, the lanes' final GDS and the memory GDS, and
# adds metal fill around the lanes, which carry their own, and slits in the TopMetal2 collector bars. The slits
# are drawn in the GDS alone and listed in slits.txt, which the IR check cuts out of the bars.
TOP_LANE_GDS ?= $(BUILD)/arc_lane/final.gds
TOP_GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_LANE_GDS) $(PLATFORM_DIR)/gds/$(SRAM).gds

gds-top: final-top
	@$(call run_stage,$(TOP),gds,$(TOP_DIR)/final.def flow/top/gds.py $(TOP_GDS_FILES) $(TECH_LEF) $(SC_LEF) \
		$(TOP_LANE_LEF) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/fill.json,DESIGN_NAME,$(TOP_DIR)/final.gds $(TOP_DIR)/slits.txt, \
		env GDS_DEF=$(abspath $(TOP_DIR)/final.def) GDS_OUT=$(abspath $(TOP_DIR)/final.gds) GDS_SLITS=$(abspath $(TOP_DIR)/slits.txt) \
		GDS_FILES="$(abspath $(TOP_GDS_FILES))" GDS_REPORT=$(abspath $(TOP_DIR)/reports/gds.txt) \
		ADDITIONAL_LEFS=$(abspath $(TOP_LANE_LEF)) $(KLAYOUT) -zz -r flow/top/gds.py)
	@cat $(TOP_DIR)/reports/gds.txt

# PICTURES
# $(call top_picture,layout,png,extra variables)
top_picture = mkdir -p runs && env $(3) PICTURE_SOURCE=$(abspath $(1)) PICTURE_PNG=$(abspath $(2)) PICTURE_WIDTH=1200 \
	ADDITIONAL_LEFS=$(abspath $(TOP_LANE_LEF)) $(KLAYOUT) -zz -r flow/top/picture.py && ls -l $(2)

picture-placed-top: place-top
	@$(call top_picture,$(TOP_DIR)/place_detail.def,runs/$(TOP)_placed.png)

picture-top: gds-top
	@$(call top_picture,$(TOP_DIR)/final.def,runs/$(TOP)_final.png)
	@$(call top_picture,$(TOP_DIR)/final.def,runs/$(TOP)_floorplan.png,PICTURE_SIGNALS=1)

# TOP-LEVEL CHECKS
# Each reads what the flow left and fails if it is missing.
TOP_CHECKS := $(TOP_DIR)/checks
TOP_IR_LIMIT_PCT := 1.0
LANE_FINAL := $(BUILD)/arc_lane
FLAT_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
FLAT_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Between the lanes only repeaters, clock buffers, diodes, fill and decap, as the floorplan allows.
check-channels-top:
	$(PYTHON) scripts/check_top_channels.py --def $(TOP_DIR)/final.def --lef $(TOP_LANE_LEF)

check-tm2-top:
	@mkdir -p $(TOP_CHECKS)
	env CHECK_ODB=$(TOP_DIR)/final.odb $(PNR_RUN) scripts/check_top_tm2.tcl > $(TOP_CHECKS)/tm2.log 2>&1; \
		status=$$?; tail -3 $(TOP_CHECKS)/tm2.log; exit $$status

# Port delays count from the mean clock arrival at the top's own registers, as at sign-off, where the lanes
# are macros. Read flat, the source SDC takes that mean over the lanes' registers too, which put the port
# budgets 0.22 ns early at slow. Each mode and corner therefore gets its plain SDC from the top's database
# with the lanes' views of that corner, in a session of its own as at sign-off, and the flat reading of that
# corner takes it.
FLAT_LIBS_slow := $(FLAT_SLOW_LIBS)
FLAT_LIBS_fast := $(FLAT_FAST_LIBS)
# $(call flat_timing,mode,corner)
flat_timing = env SIGNOFF_MODE=$(1) LIB_FILES="$(call top_libs,$(2))" ODB_IN=$(TOP_DIR)/final.odb \
		VIEW_SPEF=$(TOP_DIR)/corners/final_$(2).spef SDC_OUT=$(TOP_CHECKS)/timing_$(1)_$(2).sdc \
		$(PNR_RUN) flow/write_sdc.tcl > $(TOP_CHECKS)/timing_$(1)_$(2)_sdc.log 2>&1 || \
		{ tail -5 $(TOP_CHECKS)/timing_$(1)_$(2)_sdc.log; echo "check_top_timing: FAIL, no plain SDC of mode $(1) at $(2)"; exit 1; }; \
	env CHECK_MODE=$(1) CHECK_CORNER=$(2) TOP_NETLIST=$(TOP_DIR)/final.v LANE_NETLIST=$(LANE_FINAL)/final.v \
		LIBS="$(FLAT_LIBS_$(2))" TOP_SPEF=$(TOP_DIR)/corners/final_$(2).spef LANE_SPEF=$(LANE_FINAL)/corners/final_$(2).spef \
		SDC_FILE=$(TOP_CHECKS)/timing_$(1)_$(2).sdc CHECK_REPORT=$(TOP_CHECKS)/timing_$(1)_$(2).txt \
		$(PNR_RUN) scripts/check_top_timing.tcl > $(TOP_CHECKS)/timing_$(1)_$(2).log 2>&1; \
	status=$$?; grep '^check_top_timing\|_wns_ns' $(TOP_CHECKS)/timing_$(1)_$(2).log; test $$status -eq 0 || exit 1

check-timing-top:
	@mkdir -p $(TOP_CHECKS)
	@$(foreach mode,func shift capture,$(foreach corner,slow fast,$(call flat_timing,$(mode),$(corner));)) true

# LANE PORT BUDGETS
# Every pin of every lane, read flat in the functional mode at each grade and corner, against the port
# delays that the lane's constraints set at that grade. The budgets come from the lane's plain SDC of the
# grade, written from its final database, and the die is read with the top's plain SDC of each grade and
# corner, as in the flat timing check. The summary gives the top's side of the path behind the worst pin
# of each group outside its budget. Shift and capture are left to the flat timing check, because the
# lane keeps its functional budgets there while the top times pix_rst_n at 40% of 40 ns into each lane's
# rst_n (budget 2.5 ns).
PORTS_DIR := $(TOP_CHECKS)/ports
PORTS_GRADES := 118mhz 130mhz
# $(call lane_budget_sdc,grade)
lane_budget_sdc = env DESIGN_NAME=$(LANE) RESULTS_DIR=$(LANE_DIR) REPORTS_DIR=$(LANE_DIR)/reports \
		SDC_FILE=flow/$(LANE).sdc ADDITIONAL_LEFS=$(PLATFORM_DIR)/lef/$(SRAM).lef LIB_FILES="$(call lane_libs,slow)" \
		SDC_MODE=func SIGNOFF_MODE=func $(SDC_GRADE_func_$(1)) ODB_IN=$(LANE_DIR)/final.odb \
		VIEW_SPEF=$(LANE_DIR)/corners/final_slow.spef SDC_OUT=$(PORTS_DIR)/lane_func_$(1).sdc \
		$(PNR_TIMING_RUN) flow/write_sdc.tcl > $(PORTS_DIR)/lane_func_$(1)_sdc.log 2>&1 || \
		{ tail -5 $(PORTS_DIR)/lane_func_$(1)_sdc.log; echo "check_lane_ports: FAIL, no plain SDC of the lane at $(1)"; exit 1; }
# $(call lane_ports_reading,grade,corner)
lane_ports_reading = env SIGNOFF_MODE=func $(SDC_GRADE_func_$(1)) LIB_FILES="$(call top_libs,$(2))" \
		ODB_IN=$(TOP_DIR)/final.odb VIEW_SPEF=$(TOP_DIR)/corners/final_$(2).spef SDC_OUT=$(PORTS_DIR)/top_func_$(1)_$(2).sdc \
		$(PNR_TIMING_RUN) flow/write_sdc.tcl > $(PORTS_DIR)/top_func_$(1)_$(2)_sdc.log 2>&1 || \
		{ tail -5 $(PORTS_DIR)/top_func_$(1)_$(2)_sdc.log; echo "check_lane_ports: FAIL, no plain SDC of the top at $(1), $(2)"; exit 1; }; \
	env PORTS_CORNER=$(2) TOP_NETLIST=$(TOP_DIR)/final.v LANE_NETLIST=$(LANE_FINAL)/final.v LIBS="$(FLAT_LIBS_$(2))" \
		TOP_SPEF=$(TOP_DIR)/corners/final_$(2).spef LANE_SPEF=$(LANE_FINAL)/corners/final_$(2).spef \
		SDC_FILE=$(PORTS_DIR)/top_func_$(1)_$(2).sdc PORTS_READING=$(PORTS_DIR)/reading_$(1)_$(2).tsv \
		$(PNR_TIMING_RUN) scripts/check_lane_ports.tcl > $(PORTS_DIR)/reading_$(1)_$(2).log 2>&1 || \
		{ tail -5 $(PORTS_DIR)/reading_$(1)_$(2).log; exit 1; }

check-ports-top:
	@rm -rf $(PORTS_DIR) && mkdir -p $(PORTS_DIR)
	@$(foreach grade,$(PORTS_GRADES),$(call lane_budget_sdc,$(grade)) && \
		$(foreach corner,slow fast,$(call lane_ports_reading,$(grade),$(corner)) &&)) true
	@$(PYTHON) scripts/check_lane_ports.py $(foreach grade,$(PORTS_GRADES),--lane-sdc $(grade)=$(PORTS_DIR)/lane_func_$(grade).sdc \
		$(foreach corner,slow fast,--reading $(grade):$(corner)=$(PORTS_DIR)/reading_$(grade)_$(corner).tsv)) \
		--report $(PORTS_DIR)/ports.txt --pins $(PORTS_DIR)/ports.tsv

check-ir-top:
	@mkdir -p $(TOP_CHECKS)
	env CHECK_ODB=$(TOP_DIR)/final.odb CHECK_SLITS=$(TOP_DIR)/slits.txt CHECK_DIR=$(TOP_CHECKS)/ir LIMIT_PCT=$(TOP_IR_LIMIT_PCT) \
		$(PNR_RUN) scripts/check_top_ir.tcl > $(TOP_CHECKS)/ir.log 2>&1; \
		status=$$?; grep '^check_top_ir\|static drop' $(TOP_CHECKS)/ir.log; exit $$status

# The stricter antenna deck takes over half an hour on the top's GDS.
check-antenna-top:
	env KLAYOUT=$(KLAYOUT) scripts/check_top_antenna.sh $(TOP_DIR)/final.gds $(TOP) $(TOP_CHECKS)/antenna

# Spares and decap on the final layout, which is what the ECO stage leaves.
TOP_LEFS := --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(TOP_LANE_LEF)
check-spares-top:
	$(PYTHON) scripts/check_lane_final.py spares --def $(TOP_DIR)/final.def $(TOP_LEFS) \
		--min-pct $(SPARE_FINAL_PCT) --reach $(SPARE_REACH) $(if $(SPARES_USED),--used $(SPARES_USED))

check-decap-top:
	$(PYTHON) scripts/check_lane_final.py decap --def $(TOP_DIR)/final.def $(TOP_LEFS) --min-pct 50

check-top: check-channels-top check-tm2-top check-timing-top check-ir-top check-spares-top check-decap-top check-antenna-top

ir-top: place-top
	@$(call run_stage,$(TOP),ir,$(TOP_DIR)/place_detail.odb flow/top/ir.tcl $(TOP_INPUTS),$(TOP_VARS), \
		$(TOP_DIR)/VDD.vsrc $(TOP_DIR)/VSS.vsrc $(TOP_DIR)/reports/ir.txt, \
		env ODB_IN=$(TOP_DIR)/place_detail.odb $(PNR_RUN) flow/top/ir.tcl)

rc-top: final-top
	@$(call corner_spef,$(TOP),$(TOP_DIR))

sdc-top: rc-top
	@$(call mode_sdc,$(TOP),$(TOP_DIR))

# VIEWS
# The top's abstract and one timing view a corner, from the final database and each corner's parasitics,
# with the lane's view of that corner.
TOP_VIEWS := $(TOP_DIR)/views
top_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_$(1)).lib $(BUILD)/arc_lane/corner_views/arc_lane_$(1).lib

views-top: rc-top
	@env -u SYNTH_BLACKBOXES $(MAKE) --no-print-directory views-rc-lane
	@$(foreach corner,slow typ fast,$(call run_stage,$(TOP),views_$(corner), \
		$(TOP_DIR)/final.odb flow/abstract.tcl flow/common.tcl $(PNR_HOOKS) $(SDC_FILE) $(call top_libs,$(corner)) \
		$(TOP_DIR)/corners/final_$(corner).spef, \
		$(PNR_VARS) VIEW_CORNER VIEW_LIB VIEW_LEF VIEW_SPEF SDC_NO_DRIVERS, \
		$(TOP_VIEWS)/$(TOP)_$(corner).lib $(if $(filter slow,$(corner)),$(TOP_VIEWS)/$(TOP).lef), \
		env LIB_FILES="$(call top_libs,$(corner))" VIEW_CORNER=$(corner) SDC_NO_DRIVERS=1 \
		VIEW_LIB=$(TOP_VIEWS)/$(TOP)_$(corner).lib VIEW_LEF=$(if $(filter slow,$(corner)),$(TOP_VIEWS)/$(TOP).lef) \
		VIEW_SPEF=$(TOP_DIR)/corners/final_$(corner).spef \
		ODB_IN=$(TOP_DIR)/final.odb $(PNR_RUN) flow/abstract.tcl) &&) true

top-help:
	@echo "make synth-top             synthesize the top with the lanes as black boxes"
	@echo "make floorplan-top         top die, lanes, channels and pins ($(TOP_DIR)/floorplan.odb)"
	@echo "make pdn-top               top's own flops swapped for scan flops, power grid, bars and taps"
	@echo "make place-top             top cells placed, scan chains 20 to 23 stitched, timed at the slow corner"
	@echo "make cts-top               clock trees of pix_clk and hclk, repaired at slow and fast"
	@echo "make finish-place-top      antenna diodes at the lane edges and spare groups"
	@echo "make route-top             global route, antennas, decap, detailed route and fill"
	@echo "make eco-top               last repair of timing and limits on the routed top"
	@echo "make final-top             final DEF, database, netlist and parasitics"
	@echo "make gds-top               $(TOP_DIR)/final.gds with the lanes, memories and metal fill"
	@echo "make picture-placed-top    runs/$(TOP)_placed.png; picture-top: runs/$(TOP)_final.png and _floorplan.png"
	@echo "make views-top             top abstract and slow, typical and fast timing views"
	@echo "make ir-top                static IR drop of the placed top from the ten taps"
	@echo "make check-top             TopMetal2 spacing, flat timing, IR and the strict antenna deck"
	@echo "make check-ports-top       every lane pin read flat against the lane's port budgets, both grades and corners"
	@echo "make correlate             the sign-off's worst paths as the flow and the flat timing read them"
	@echo "Top variables: TOP_NETLIST TOP_LANE_LEF TOP_LANE_LIB TOP_LANE_FAST_LIB TOP_LANE_GDS"

# TIMING CORRELATION
# For each grade, the worst setup path at slow and hold path at fast of each level's last sign-off, read again as the
# flow's final stages read them (the level's database with its corner files, both corners in one
# session) and as the flat timing check reads them (both netlists, each level's corner files). At the lane
# these are the worst paths between its own registers and memories, read in each of the four lanes of the
# flat design, since a path from a lane port is timed against its budget at sign-off and from the
# neighbour's register when flat. The lane's ports are held to their budgets by check-ports-top. The flat
# reading takes the top's plain functional SDC of the grade, whose port delays count from the top's own registers as
# at sign-off. The source SDC, read flat, would count them from a register among the lanes' too, which
# put the pixel reset's recovery 465 ps off.
CORRELATION := $(BUILD)/correlation
.PHONY: correlate
correlate: sdc-top
	@$(foreach grade,118mhz 130mhz,$(call correlate_grade,$(grade)) &&) true

CORR_GRADE_118mhz := PIXEL_PERIOD=8.47 PIXEL_SETUP_UNCERTAINTY=0.255
CORR_GRADE_130mhz := PIXEL_PERIOD=7.69 PIXEL_SETUP_UNCERTAINTY=0.231
# $(call correlate_grade,grade): the table of one grade in $(CORRELATION)/GRADE
correlate_grade = mkdir -p $(CORRELATION)/$(1) && \
	$(PYTHON) scripts/correlate_timing.py --stage paths --grade $(1) --signoff $(BUILD)/signoff --out $(CORRELATION)/$(1) && \
	{ env $(CORR_GRADE_$(1)) CORR_READING=flow CORR_ODB=$(LANE_FINAL)/final.odb SDC_FILE=flow/arc_lane.sdc \
		SLOW_LIBS="$(call lane_libs,slow)" FAST_LIBS="$(call lane_libs,fast)" \
		SPEF_SLOW=$(LANE_FINAL)/final_slow.spef SPEF_FAST=$(LANE_FINAL)/final_fast.spef \
		CORR_PATHS=$(CORRELATION)/$(1)/paths_arc_lane.txt CORR_OUT=$(CORRELATION)/$(1)/flow_arc_lane.txt \
		$(PNR_TIMING_RUN) scripts/correlate_timing.tcl > $(CORRELATION)/$(1)/flow_arc_lane.log 2>&1 || \
		{ tail -5 $(CORRELATION)/$(1)/flow_arc_lane.log; exit 1; }; } && \
	{ env $(CORR_GRADE_$(1)) CORR_READING=flow CORR_ODB=$(TOP_DIR)/final.odb SDC_FILE=flow/$(TOP).sdc \
		SLOW_LIBS="$(SLOW_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" \
		SPEF_SLOW=$(TOP_DIR)/final_slow.spef SPEF_FAST=$(TOP_DIR)/final_fast.spef \
		CORR_PATHS=$(CORRELATION)/$(1)/paths_mekong_arc.txt CORR_OUT=$(CORRELATION)/$(1)/flow_mekong_arc.txt \
		$(PNR_TIMING_RUN) scripts/correlate_timing.tcl > $(CORRELATION)/$(1)/flow_mekong_arc.log 2>&1 || \
		{ tail -5 $(CORRELATION)/$(1)/flow_mekong_arc.log; exit 1; }; } && \
	{ env CORR_READING=flat TOP_NETLIST=$(TOP_DIR)/final.v LANE_NETLIST=$(LANE_FINAL)/final.v \
		SDC_FILE=$(TOP_DIR)/$(TOP)_func_$(1).sdc \
		SLOW_LIBS="$(FLAT_SLOW_LIBS)" FAST_LIBS="$(FLAT_FAST_LIBS)" \
		SPEF_SLOW=$(TOP_DIR)/corners/final_slow.spef SPEF_FAST=$(TOP_DIR)/corners/final_fast.spef \
		LANE_SPEF_SLOW=$(LANE_FINAL)/corners/final_slow.spef LANE_SPEF_FAST=$(LANE_FINAL)/corners/final_fast.spef \
		CORR_PATHS=$(CORRELATION)/$(1)/paths_flat.txt CORR_OUT=$(CORRELATION)/$(1)/flat.txt \
		$(PNR_TIMING_RUN) scripts/correlate_timing.tcl > $(CORRELATION)/$(1)/flat.log 2>&1 || \
		{ tail -5 $(CORRELATION)/$(1)/flat.log; exit 1; }; } && \
	$(PYTHON) scripts/correlate_timing.py --stage table --grade $(1) --signoff $(BUILD)/signoff --out $(CORRELATION)/$(1)

# ENDPOINT LIST
# Every endpoint under a setup slack at the slow corner, the worse of the two levels' sign-off runs and the
# flat reading of their final netlists. Another build's folders and constraints can be named.
ENDPOINT_SLACK ?= 0.756
ENDPOINT_TOP_DIR ?= $(TOP_DIR)
ENDPOINT_LANE_DIR ?= $(LANE_FINAL)
ENDPOINT_LANE_SIGNOFF ?= $(BUILD)/signoff/arc_lane
ENDPOINT_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
ENDPOINT_SDC ?= flow/$(TOP).sdc
ENDPOINT_OUT ?= $(TOP_CHECKS)/endpoints.txt
.PHONY: endpoints
endpoints:
	@mkdir -p $(dir $(ENDPOINT_OUT))
	env SLACK_LIMIT=$(ENDPOINT_SLACK) SDC_FILE=$(ENDPOINT_SDC) SLOW_LIBS="$(FLAT_SLOW_LIBS)" \
		LANE_FACTS=$(ENDPOINT_LANE_SIGNOFF)/timing/func/$(CORNER_slow)/sta.tsv \
		TOP_FACTS=$(ENDPOINT_TOP_SIGNOFF)/timing/func/$(CORNER_slow)/sta.tsv \
		TOP_NETLIST=$(ENDPOINT_TOP_DIR)/final.v LANE_NETLIST=$(ENDPOINT_LANE_DIR)/final.v \
		TOP_SPEF_SLOW=$(ENDPOINT_TOP_DIR)/corners/final_slow.spef LANE_SPEF_SLOW=$(ENDPOINT_LANE_DIR)/corners/final_slow.spef \
		ENDPOINT_REPORT=$(ENDPOINT_OUT) $(PNR_RUN) scripts/list_endpoints.tcl
