BUILD ?= build
# THREADS sets the sign-off, the simulator and the checks. Layout results depend on the thread count,
# so synthesis and every layout stage run at the fixed FLOW_THREADS, and a rebuild repeats them exactly.
THREADS ?= 4
FLOW_THREADS := 8
PYTHON ?= python3

.DEFAULT_GOAL := help

include tools/tools.mk

# KIT
# Views come from the kit's OpenROAD platform, which is what the sign-off reads the layout with.
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/$(SRAM).lef
export LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
KIT_FILES := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(LIB_FILES)
KLAYOUT ?= klayout

# TOPMETAL2 STRAPS
# The top draws its straps over the lanes' TopMetal1 pin pairs, and each lane's GDS keeps its TopMetal2
# fill out of their corridors, so both levels read the strap width from here.
export TM2_STRAP_WIDTH := 14.0

# CELLS
# Scan flops, latches and clock gates are kept out of synthesis and repair. Clock gates and scan
# flops enter only by instance and by the scan swap.
export DONT_USE_CELLS := sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
export KEEP_CELL := sg13g2_slgcp_1
export NUM_CORES := $(FLOW_THREADS)

# STAGE RUNNER
# $(call run_stage,design,stage,inputs,variables,outputs,command)
run_stage = $(PYTHON) scripts/stage.py --name $(1)/$(2) \
	--stamp $(BUILD)/$(1)/stamps/$(2) --log $(BUILD)/$(1)/logs/$(2).log \
	$(foreach file,$(3),--input $(file)) $(foreach name,$(4),--env $(name)) \
	$(foreach file,$(5),--output $(file)) -- $(6)

PNR_VARS := DESIGN_NAME RESULTS_DIR REPORTS_DIR SDC_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES \
	PLATFORM_DIR NUM_CORES DONT_USE_CELLS ODB_IN ODB_OUT PNR_HOOKS

# $(call pnr_stage,design,stage,previous stage,script folder,extra inputs,extra variables,extra outputs)
pnr_stage = $(call run_stage,$(1),$(2),$(BUILD)/$(1)/$(3).odb flow/$(4)/$(2).tcl flow/common.tcl $(PNR_HOOKS) \
	$(SDC_FILE) $(KIT_FILES) $(5),$(PNR_VARS) $(6),$(BUILD)/$(1)/$(2).odb $(7), \
	env ODB_IN=$(BUILD)/$(1)/$(3).odb ODB_OUT=$(BUILD)/$(1)/$(2).odb $(PNR_RUN) flow/$(4)/$(2).tcl)

# LANE
LANE := arc_lane
LANE_DIR := $(BUILD)/$(LANE)
# Read once, since a recursive assignment would run the interpreter at every use.
ifndef LANE_RTL
LANE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/arc_lane.json'))['files']))")
endif
LANE_NETLIST := $(LANE_DIR)/synth/$(LANE).v
LANE_TARGETS := synth-lane lane-floorplan lane-scan-swap lane-pdn lane-place-global \
	lane-scan-stitch place-lane views-lane early-lane equiv-lane check-floorplan-lane \
	lane-spares cts-lane route-lane final-lane gds-lane views-final-lane rc-lane views-rc-lane sdc-lane picture-lane \
	check-spares-lane check-decap-lane check-utilization-lane check-clock-lane check-views-lane check-views-case check-lane

$(LANE_TARGETS): export DESIGN_NAME := $(LANE)
$(LANE_TARGETS): export RESULTS_DIR := $(LANE_DIR)
$(LANE_TARGETS): export REPORTS_DIR := $(LANE_DIR)/reports
$(LANE_TARGETS): export SDC_FILE := flow/$(LANE).sdc
$(LANE_TARGETS): export SYNTH_DIR := $(LANE_DIR)/synth
$(LANE_TARGETS): export RTL_FILES := $(LANE_RTL)
$(LANE_TARGETS): export NETLIST := $(LANE_NETLIST)

# Floorplan and placement settings of the lane
$(LANE_TARGETS): export CORE_UTILIZATION := 52
# Release 2.2's core height, 163 rows: the top is built around this outline.
$(LANE_TARGETS): export CORE_HEIGHT := 616.14
$(LANE_TARGETS): export SCAN_AREA_PER_FLOP := 14.5
$(LANE_TARGETS): export MACRO_HALO := 20
$(LANE_TARGETS): export MACRO_SPACING := 20
$(LANE_TARGETS): export MACRO_GAP := 120
$(LANE_TARGETS): export MIN_ROUTING_LAYER := Metal1
$(LANE_TARGETS): export MAX_ROUTING_LAYER := Metal5
$(LANE_TARGETS): export PLACE_DENSITY := 0.60
# Five chains of at most 1,000 flops each, as the test plan sets them.
$(LANE_TARGETS): export SCAN_CHAINS := 5
$(LANE_TARGETS): export SCAN_CHAIN_LIMIT := 1000

# Back-end settings of the lane
$(LANE_TARGETS): export SPARE_AREA_PCT := 1.7
$(LANE_TARGETS): export SPARE_REACH := 150
$(LANE_TARGETS): export CTS_MAX_SKEW := 0.15
$(LANE_TARGETS): export CTS_MAX_SLEW := 0.15
$(LANE_TARGETS): export CLOCK_GATE_SINKS := 96
$(LANE_TARGETS): export HOLD_MARGIN := 0.1
$(LANE_TARGETS): export DECAP_SHARE_PCT := 60
$(LANE_TARGETS): export ROUTE_THREADS := $(FLOW_THREADS)
$(LANE_TARGETS): export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
$(LANE_TARGETS): export DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4

FLOORPLAN_VARS := NETLIST CORE_UTILIZATION CORE_HEIGHT SCAN_AREA_PER_FLOP MACRO_HALO MACRO_SPACING MACRO_GAP \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: $(LANE_TARGETS)

synth-lane:
	@test -f rtl/$(LANE).sv || test -n "$(filter-out rtl/%,$(LANE_RTL))" || \
		{ echo "rtl/$(LANE).sv is missing"; exit 1; }
	@$(call run_stage,$(LANE),synth,$(LANE_RTL) $(SYNTH_SCRIPT) $(SDC_FILE) $(KIT_FILES), \
		DESIGN_NAME RTL_FILES LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS KEEP_CELL NUM_CORES, \
		$(LANE_NETLIST),$(call SYNTH_RUN,$(LANE_DIR)/synth/run_record.json))

lane-floorplan: synth-lane
	@$(call run_stage,$(LANE),floorplan,$(LANE_NETLIST) flow/lane/floorplan.tcl flow/common.tcl $(PNR_HOOKS) \
		$(SDC_FILE) $(KIT_FILES),$(PNR_VARS) $(FLOORPLAN_VARS),$(LANE_DIR)/floorplan.odb, \
		env ODB_OUT=$(LANE_DIR)/floorplan.odb $(PNR_RUN) flow/lane/floorplan.tcl)

lane-scan-swap: lane-floorplan
	@$(call pnr_stage,$(LANE),scan_swap,floorplan,lane,,,$(LANE_DIR)/scan_swap.def)

lane-pdn: lane-scan-swap
	@$(call pnr_stage,$(LANE),pdn,scan_swap,lane)

lane-place-global: lane-pdn
	@$(call pnr_stage,$(LANE),place_global,pdn,lane,,PLACE_DENSITY)

lane-scan-stitch: lane-place-global
	@$(call pnr_stage,$(LANE),scan_stitch,place_global,lane,,SCAN_CHAINS SCAN_CHAIN_LIMIT, \
		$(LANE_DIR)/scan_chains.txt)

place-lane: lane-scan-stitch
	@$(call pnr_stage,$(LANE),place_detail,scan_stitch,lane,,, \
		$(LANE_DIR)/place_detail.def $(LANE_DIR)/place_detail.v)
	@cat $(LANE_DIR)/reports/place_detail.txt

early-lane: place-lane
	@$(call pnr_stage,$(LANE),early,place_detail,lane,,,$(LANE_DIR)/early.def)
	@echo "signoff run signoff/$(LANE).toml --early $(LANE_DIR)/early.def"

# BACK END
# Spares go in ahead of the clock tree, so that their flops are sinks of it. The stages from the
# clock tree on repair and report at both corners: they read the libraries by corner, so
# LIB_FILES is left empty for them.
export SLOW_LIB_FILES = $(call lane_libs,slow)
export FAST_LIB_FILES = $(call lane_libs,fast)

# Routed repair rounds at both levels, each against the sign-off's extraction of the routed DEF. The
# lane keeps 100 ps of hold in hand, release 2.2's figure at the fast corner, which the memory data pins
# fell below (64 ps) once they are fed through the write-role gate. No setup is kept, since the flow's
# routed reading and the sign-off's agree to the picosecond on the same layout.
$(LANE_TARGETS): export REPAIR_ROUNDS := 3
$(LANE_TARGETS): export REPAIR_SETUP_MARGIN := 0
$(LANE_TARGETS): export REPAIR_HOLD_MARGIN := 0.1

# $(call corner_stage,stage,previous stage,extra variables,extra outputs,extra inputs)
corner_stage = $(call run_stage,$(LANE),$(1),$(LANE_DIR)/$(2).odb flow/lane/$(1).tcl flow/lane/corners.tcl \
	flow/common.tcl $(PNR_HOOKS) $(SDC_FILE) $(KIT_FILES) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(5),$(PNR_VARS) \
	SLOW_LIB_FILES FAST_LIB_FILES $(3),$(LANE_DIR)/$(1).odb $(4), \
	env LIB_FILES= ODB_IN=$(LANE_DIR)/$(2).odb ODB_OUT=$(LANE_DIR)/$(1).odb $(PNR_RUN) flow/lane/$(1).tcl)

lane-spares: place-lane
	@$(call pnr_stage,$(LANE),spares,place_detail,lane,,MACRO_HALO SPARE_AREA_PCT SPARE_REACH)

cts-lane: lane-spares
	@$(call corner_stage,cts,spares,CTS_MAX_SKEW CTS_MAX_SLEW CLOCK_GATE_SINKS HOLD_MARGIN)
	@cat $(LANE_DIR)/reports/cts.txt

route-lane: cts-lane
	@$(call corner_stage,route,cts,HOLD_MARGIN DECAP_SHARE_PCT DECAP_CELLS ROUTE_THREADS \
		REPAIR_ROUNDS REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN $(SIGNOFF_RC_VARS), \
		$(LANE_DIR)/route.def $(LANE_DIR)/reports/route_rounds.txt,$(SIGNOFF_RC_FILES))
	@cat $(LANE_DIR)/reports/route.txt $(LANE_DIR)/reports/route_rounds.txt

final-lane: route-lane
	@$(call corner_stage,final,route,FILL_CELLS $(SIGNOFF_RC_VARS), \
		$(LANE_DIR)/final.def $(LANE_DIR)/final.v $(foreach corner,slow typ fast,$(LANE_DIR)/final_$(corner).spef) \
		$(LANE_DIR)/final.spef $(LANE_DIR)/final.sdc $(LANE_DIR)/reports/final_clock.txt,$(SIGNOFF_RC_FILES))
	@cat $(LANE_DIR)/reports/final.txt

# GDS
# The DEF is streamed with the kit's cells and the memories, and metal fill is added in the lane's
# own top cell. KLayout reads the LEF files from the DEF's folder, so the script is given full paths.
LANE_GDS := $(LANE_DIR)/final.gds
LANE_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds

gds-lane: final-lane
	@$(call run_stage,$(LANE),gds,$(LANE_DIR)/final.def scripts/stream_gds.py $(LANE_CELL_GDS) \
		$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(PLATFORM_DIR)/sg13g2.lyt,TM2_STRAP_WIDTH,$(LANE_GDS), \
		$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$(abspath $(LANE_DIR)/final.def) \
		-rd strap_width=$(TM2_STRAP_WIDTH) \
		-rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))" \
		-rd gds="$(abspath $(LANE_CELL_GDS))" -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd report=$(abspath $(LANE_DIR)/reports/gds.txt) -rd out=$(abspath $(LANE_GDS)))
	@cat $(LANE_DIR)/reports/gds.txt

# PICTURES
# The final lane is drawn from its GDS, the placed one from its DEF.
LANE_PICTURE_WIDTH := 1600
lane_picture = $(call run_stage,$(LANE),picture_$(1),$(2) scripts/picture.py,,runs/$(LANE)_$(1).png, \
	$(KLAYOUT) -zz -r scripts/picture.py -rd layout_file=$(abspath $(2)) \
	-rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))" -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	-rd image=$(abspath runs/$(LANE)_$(1).png) -rd width=$(LANE_PICTURE_WIDTH))

picture-lane: gds-lane
	@mkdir -p runs
	@$(call lane_picture,final,$(LANE_GDS))
	@$(call lane_picture,placed,$(LANE_DIR)/place_detail.def)
	@ls -l runs/$(LANE)_final.png runs/$(LANE)_placed.png

# VIEWS
# The lane's abstract and one Liberty view a corner, each corner in a session of its own and from
# the constraints without input drivers.
LANE_VIEWS := $(LANE_DIR)/views
CORNER_slow := slow_1p08V_125C
CORNER_typ := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_fast := fast_1p32V_m55C
lane_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_$(1)).lib \
	$(PLATFORM_DIR)/lib/$(SRAM)_$(or $(SRAM_CORNER_$(1)),$(CORNER_$(1))).lib

# The views come from the final database once it exists, else from the placed one. Routed views
# read their corner's scaled parasitics, as the sign-off times the lane.
LANE_VIEW_SOURCE = $(if $(wildcard $(LANE_DIR)/final.odb),final,place_detail)
VIEW_SPEF_slow := final_slow
VIEW_SPEF_typ := final_typ
VIEW_SPEF_fast := final_fast
view_spef = $(if $(filter final,$(1)),$(LANE_DIR)/$(VIEW_SPEF_$(2)).spef)

# $(call lane_views,database)
lane_views = $(foreach corner,slow typ fast,$(call run_stage,$(LANE),views_$(corner), \
	$(LANE_DIR)/$(1).odb flow/abstract.tcl flow/common.tcl $(PNR_HOOKS) $(SDC_FILE) $(call lane_libs,$(corner)) \
	$(call view_spef,$(1),$(corner)), \
	$(PNR_VARS) VIEW_CORNER VIEW_LIB VIEW_LEF SDC_NO_DRIVERS, \
	$(LANE_VIEWS)/$(LANE)_$(corner).lib $(if $(filter slow,$(corner)),$(LANE_VIEWS)/$(LANE).lef), \
	env LIB_FILES="$(call lane_libs,$(corner))" VIEW_CORNER=$(corner) SDC_NO_DRIVERS=1 \
	VIEW_LIB=$(LANE_VIEWS)/$(LANE)_$(corner).lib VIEW_LEF=$(if $(filter slow,$(corner)),$(LANE_VIEWS)/$(LANE).lef) \
	VIEW_SPEF=$(call view_spef,$(1),$(corner)) \
	ODB_IN=$(LANE_DIR)/$(1).odb $(PNR_RUN) flow/abstract.tcl) &&) true

views-lane: place-lane
	@$(call lane_views,$(LANE_VIEW_SOURCE))

views-final-lane: final-lane
	@$(call lane_views,final)

# CORNER PARASITICS
# The sign-off extracts once with the kit's rules and OpenROAD's extractor, and times its slow corner with
# that capacitance raised by 12% and its fast corner with it lowered by 12%, resistance unchanged (its run
# folder's parasitics script, log and SPEF headers). The routed stages of both levels extract the same way,
# and time and repair each corner on its own scaled file. final.spef is the nominal extraction.
RC_SCALE_slow := 1.12
RC_SCALE_typ := 1
RC_SCALE_fast := 0.88
export RC_SCALES := $(foreach corner,slow typ fast,$(corner)=$(RC_SCALE_$(corner)))
export EXTRACT_RUN := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/extract.tcl
export CORNER_SPEF_RUN := $(PYTHON) scripts/corner_spef.py
SIGNOFF_RC_VARS := RC_SCALES EXTRACT_RUN CORNER_SPEF_RUN
SIGNOFF_RC_FILES := flow/extract.tcl scripts/corner_spef.py $(PLATFORM_DIR)/rcx_patterns.rules
# $(call corner_spef,design,folder)
corner_spef = $(call run_stage,$(1),corner_spef,$(2)/final.spef scripts/corner_spef.py,, \
	$(foreach corner,slow typ fast,$(2)/corners/final_$(corner).spef), \
	$(PYTHON) scripts/corner_spef.py --nominal $(2)/final.spef \
	$(foreach corner,slow typ fast,--corner $(corner)=$(RC_SCALE_$(corner))=$(2)/corners/final_$(corner).spef))

rc-lane: final-lane
	@$(call corner_spef,$(LANE),$(LANE_DIR))

# The lane's timing views for the top's sign-off and the hand-off, one a corner from its own parasitics,
# each in a session of its own. The top's flow reads the views above, from the same files.
LANE_CORNER_VIEWS := $(LANE_DIR)/corner_views
views-rc-lane: rc-lane
	@$(foreach corner,slow typ fast,$(call run_stage,$(LANE),corner_views_$(corner), \
		$(LANE_DIR)/final.odb flow/abstract.tcl flow/common.tcl $(PNR_HOOKS) $(SDC_FILE) $(call lane_libs,$(corner)) \
		$(LANE_DIR)/corners/final_$(corner).spef, \
		$(PNR_VARS) VIEW_CORNER VIEW_LIB VIEW_LEF VIEW_SPEF SDC_NO_DRIVERS, $(LANE_CORNER_VIEWS)/$(LANE)_$(corner).lib, \
		env LIB_FILES="$(call lane_libs,$(corner))" VIEW_CORNER=$(corner) SDC_NO_DRIVERS=1 \
		VIEW_LIB=$(LANE_CORNER_VIEWS)/$(LANE)_$(corner).lib VIEW_LEF= \
		VIEW_SPEF=$(LANE_DIR)/corners/final_$(corner).spef \
		ODB_IN=$(LANE_DIR)/final.odb $(PNR_RUN) flow/abstract.tcl) &&) true

# HAND-OFF CONSTRAINTS
# $(call mode_sdc,design,folder): one plain SDC a mode and grade from the final database and the slow
# corner's parasitics. Shift and capture run at 40 ns in both grades, so each has one file.
SDC_VARIANTS := func_118mhz func_130mhz shift capture
SDC_GRADE_func_118mhz := PIXEL_PERIOD=8.47 PIXEL_SETUP_UNCERTAINTY=0.255
SDC_GRADE_func_130mhz := PIXEL_PERIOD=7.69 PIXEL_SETUP_UNCERTAINTY=0.231
sdc_mode = $(firstword $(subst _, ,$(1)))
mode_sdc = $(foreach variant,$(SDC_VARIANTS),$(call run_stage,$(1),sdc_$(variant), \
	$(2)/final.odb $(2)/corners/final_slow.spef flow/write_sdc.tcl flow/common.tcl $(PNR_HOOKS) $(SDC_FILE) $(LIB_FILES), \
	$(PNR_VARS), $(2)/$(1)_$(variant).sdc, \
	env SDC_MODE=$(call sdc_mode,$(variant)) SIGNOFF_MODE=$(call sdc_mode,$(variant)) $(SDC_GRADE_$(variant)) \
	ODB_IN=$(2)/final.odb VIEW_SPEF=$(2)/corners/final_slow.spef \
	SDC_OUT=$(2)/$(1)_$(variant).sdc $(PNR_RUN) flow/write_sdc.tcl) && \
	! grep -n "^source\|at_mean_arrival\|::env" $(2)/$(1)_$(variant).sdc &&) true

sdc-lane: rc-lane
	@$(call mode_sdc,$(LANE),$(LANE_DIR))

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs copied one level below.
LANE_EQUIV := $(LANE_DIR)/equiv
LANE_EQUIV_WALL ?= 3600

equiv-lane: place-lane
	@rm -rf $(LANE_EQUIV) && mkdir -p $(LANE_EQUIV)/inputs
	$(call SYNTH_REF,$(LANE),scan_out,$(LANE_EQUIV)/inputs/reference.v,$(LANE_RTL))
	$(PYTHON) scripts/remove_port.py --top $(LANE) --port scan_out \
		$(LANE_DIR)/place_detail.v $(LANE_EQUIV)/inputs/netlist.v
	cp -rL $(LANE_DIR)/synth/stages $(LANE_EQUIV)/inputs/stages
	sed -e 's|@TOP@|$(LANE)|g' -e "s|@LIBS@|$(foreach lib,$(LIB_FILES),'$(lib)',)|" -e 's|,]|]|' \
		-e "s|@CLOCKS@|'clk'|" -e 's|@CONSTANTS@|scan_en: 0|' -e 's|@RESET@|rst_n: 0|' -e 's|@THREADS@|$(THREADS)|' \
		-e 's|@WALL@|$(LANE_EQUIV_WALL)|' $(EQUIV_JOB_TEMPLATE) > $(LANE_EQUIV)/job.yaml
	cd "$$(readlink -f $(LANE_EQUIV))" && $(call EQUIV_RUN,job.yaml)

# FLOORPLAN CHECK
check-floorplan-lane:
	$(PYTHON) scripts/check_floorplan.py --design $(LANE) \
		--start-def $(LANE_DIR)/scan_swap.def --placed-def $(LANE_DIR)/place_detail.def \
		--chains $(LANE_DIR)/scan_chains.txt --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(ADDITIONAL_LEFS) \
		--utilization $(CORE_UTILIZATION) --halo $(MACRO_HALO) --chains-expected $(SCAN_CHAINS) \
		--chain-limit $(SCAN_CHAIN_LIMIT) --min-layer $(MIN_ROUTING_LAYER) --max-layer $(MAX_ROUTING_LAYER)

# The top's settings reach this target through its place in TOP_TARGETS (flow/top.mk).
check-floorplan-top:
	$(PYTHON) scripts/check_floorplan_top.py --design $(TOP) --placed-def $(TOP_DIR)/place_detail.def \
		--chains $(TOP_DIR)/scan_chains.txt $(TOP_LEFS) --floorplan flow/top/floorplan.tcl \
		--first-chain $(SCAN_FIRST_CHAIN) --chains-expected $(SCAN_CHAINS) --chain-limit $(SCAN_CHAIN_LIMIT) \
		--min-layer $(MIN_ROUTING_LAYER) --max-layer $(MAX_ROUTING_LAYER)

# FINAL CHECKS
# The spare and decap shares are of the final layout. Port skew and insertion delay are held against the
# 130 MHz period, the tighter of the two grades on the one layout: the insertion to a quarter of it at
# slow, which the top's tree is balanced against.
LANE_PERIOD_NS := 7.69
LANE_PORT_SKEW_PCT := 2
LANE_MAX_INSERTION_NS := 1.9
LANE_MAX_UTIL_GROWTH := 10
LANE_CHECK := $(PYTHON) scripts/check_lane_final.py
LANE_LEFS := --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(ADDITIONAL_LEFS)

check-spares-lane:
	$(LANE_CHECK) spares --def $(LANE_DIR)/final.def $(LANE_LEFS) --min-pct 1.5 --reach $(SPARE_REACH)

check-decap-lane:
	$(LANE_CHECK) decap --def $(LANE_DIR)/final.def $(LANE_LEFS) --min-pct 50

check-utilization-lane:
	$(LANE_CHECK) utilization --start-def $(LANE_DIR)/scan_swap.def --def $(LANE_DIR)/final.def $(LANE_LEFS) \
		--utilization $(CORE_UTILIZATION) --max-growth $(LANE_MAX_UTIL_GROWTH)

check-clock-lane:
	$(LANE_CHECK) clock --arrivals $(LANE_DIR)/reports/final_clock.txt --period $(LANE_PERIOD_NS) \
		--skew-pct $(LANE_PORT_SKEW_PCT) --max-insertion $(LANE_MAX_INSERTION_NS)

# LANE VIEWS
# Every lane output leaves a flop, so no timing view may hold an arc into an output from an input other
# than the clock.
LANE_VIEW_FILES := $(foreach corner,slow typ fast,$(LANE_VIEWS)/$(LANE)_$(corner).lib) \
	$(foreach corner,slow typ fast,$(LANE_CORNER_VIEWS)/$(LANE)_$(corner).lib)
VIEWS_CHECK := $(PYTHON) scripts/check_lane_views.py --cell $(LANE)

check-views-lane:
	$(VIEWS_CHECK) $(LANE_VIEW_FILES)

# The through case holds the combinational arc cfg_write -> cfg_busy, so the check must fail on it and on
# a missing view, and pass on the flopped case.
VIEWS_CASE_DIR := $(BUILD)/views_case
check-views-case:
	@mkdir -p $(VIEWS_CASE_DIR)
	! $(VIEWS_CHECK) tests/cases/lane_view_through.lib > $(VIEWS_CASE_DIR)/through.log 2>&1
	cat $(VIEWS_CASE_DIR)/through.log
	grep -q "^tests/cases/lane_view_through.lib: cfg_write -> cfg_busy (combinational)$$" $(VIEWS_CASE_DIR)/through.log
	grep -q "^check_lane_views: FAIL, 1 arc from an input to an output in 1 view$$" $(VIEWS_CASE_DIR)/through.log
	! $(VIEWS_CHECK) tests/cases/lane_view_flopped.lib $(VIEWS_CASE_DIR)/missing.lib > $(VIEWS_CASE_DIR)/missing.log 2>&1
	cat $(VIEWS_CASE_DIR)/missing.log
	grep -q "^check_lane_views: FAIL, $(VIEWS_CASE_DIR)/missing.lib cannot be read" $(VIEWS_CASE_DIR)/missing.log
	$(VIEWS_CHECK) tests/cases/lane_view_flopped.lib
	@echo "check-views-case: the check failed on the through case and on a missing view, and passed on the flopped case"

check-lane: check-floorplan-lane check-spares-lane check-decap-lane check-utilization-lane check-clock-lane check-views-lane

# KIT'S EXTRA DRC RULES
# The sign-off leaves the kit's extra rules out over 10,000 cells, and they run on one core for hours,
# so they are run on a level's filled GDS on their own, from a copy of its configuration with them on
# and every time-out raised.
EXTRA_RULES_PATIENCE := 20
EXTRA_RULES_DIR := $(BUILD)/extra_rules
# $(call extra_rules,design)
extra_rules = mkdir -p $(EXTRA_RULES_DIR) && \
	sed -e '/^patience/d' -e 's/^extra_rules = false/extra_rules = true/' -e '1i patience = $(EXTRA_RULES_PATIENCE)' \
		signoff/$(1).toml > $(EXTRA_RULES_DIR)/$(1).toml && \
	grep -q '^extra_rules = true' $(EXTRA_RULES_DIR)/$(1).toml && \
	signoff run $(EXTRA_RULES_DIR)/$(1).toml --only drc -j 2 --out $(BUILD)/signoff/$(1)_extra_rules

.PHONY: extra-rules-lane extra-rules-top
extra-rules-lane:
	$(call extra_rules,$(LANE))

extra-rules-top:
	$(call extra_rules,mekong_arc)

# EXTRA RULES ON CLIPS
# The top's run takes the lanes as black boxes, so its markers inside a lane outline are checked again
# on flattened clips of the top's GDS with the lanes' shapes in, under the deck's options of that run.
EXTRA_RULES_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
CLIPS_GDS ?= $(BUILD)/mekong_arc/final.gds
CLIPS_MARKERS ?= $(BUILD)/signoff/mekong_arc_extra_rules/drc/extra.lyrdb
CLIPS_DIR ?= $(BUILD)/extra_rules_clips
CLIPS_CASE_DIR := $(BUILD)/extra_rules_clips_case
# $(call extra_rules_clips,gds,top cell,markers,folder)
extra_rules_clips = $(PYTHON) scripts/extra_rules_clips.py --gds $(1) --top $(2) --markers $(3) --out $(4) \
	--deck $(EXTRA_RULES_DECK) --klayout $(KLAYOUT) --margin 20 --edge 2 \
	--deck-option thr=1 --deck-option threads=1 --deck-option run_mode=flat --deck-option no_recommended=false

.PHONY: extra-rules-clips extra-rules-clips-case
extra-rules-clips:
	@test -f $(CLIPS_GDS) || { echo "extra-rules-clips: $(CLIPS_GDS) is missing"; exit 1; }
	@test -f $(CLIPS_MARKERS) || { echo "extra-rules-clips: $(CLIPS_MARKERS) is missing, run make extra-rules-top"; exit 1; }
	rm -rf $(CLIPS_DIR)
	$(call extra_rules_clips,$(CLIPS_GDS),mekong_arc,$(CLIPS_MARKERS),$(CLIPS_DIR))

# The case holds a Metal2 island under the minimum area, so the clip script must fail on it, and on a
# missing GDS.
extra-rules-clips-case:
	rm -rf $(CLIPS_CASE_DIR)
	$(PYTHON) tests/cases/metal2_min_area.py --out $(CLIPS_CASE_DIR)
	! $(call extra_rules_clips,$(CLIPS_CASE_DIR)/metal2_min_area.gds,metal2_min_area,$(CLIPS_CASE_DIR)/metal2_min_area.lyrdb,$(CLIPS_CASE_DIR)/clips) \
		> $(CLIPS_CASE_DIR)/clips.log 2>&1
	cat $(CLIPS_CASE_DIR)/clips.log
	grep -q "^extra_rules_clips: FAIL, markers of M2.d on the merged layout in clip_1" $(CLIPS_CASE_DIR)/clips.log
	! $(call extra_rules_clips,$(CLIPS_CASE_DIR)/missing.gds,metal2_min_area,$(CLIPS_CASE_DIR)/metal2_min_area.lyrdb,$(CLIPS_CASE_DIR)/missing) \
		> $(CLIPS_CASE_DIR)/missing.log 2>&1
	cat $(CLIPS_CASE_DIR)/missing.log
	@echo "extra-rules-clips-case: the clip script failed on the Metal2 island and on the missing GDS"

# LANE INTERFACE DRC
# The top's sign-off takes the lanes as black boxes and keeps only their drawn metal near the top's shapes,
# not their fill. This check cuts windows across every lane outline, and the whole die on its top metals,
# out of the top's GDS, flattens them with the lanes' shapes in, and runs the kit's main and extra decks on
# each, with the options of the sign-off's own runs (one thread, flat, recommended rules in).
MAIN_RULES_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
INTERFACE_GDS ?= $(BUILD)/mekong_arc/final.gds
INTERFACE_DIR ?= $(BUILD)/interface_drc
# $(call interface_drc,gds,top cell,block cell,folder,name prefix of the kit's macros)
interface_drc = $(PYTHON) scripts/check_interface_drc.py --gds $(1) --top $(2) --block $(3) --out $(4) \
	--deck main=$(MAIN_RULES_DECK) --deck extra=$(EXTRA_RULES_DECK) --klayout $(KLAYOUT) \
	--band 12 --length 400 --edge 2 --top-layers 126,133,134 $(if $(5),--kit-macro $(5)) --jobs $(THREADS) \
	--deck-option threads=1 --deck-option run_mode=flat --deck-option no_recommended=false

.PHONY: check-interface-top
check-interface-top:
	@test -f $(INTERFACE_GDS) || { echo "check-interface-top: $(INTERFACE_GDS) is missing"; exit 1; }
	rm -rf $(INTERFACE_DIR)
	$(call interface_drc,$(INTERFACE_GDS),mekong_arc,arc_lane,$(INTERFACE_DIR),RM_IHPSG13_1P_)

# TOP
-include flow/top.mk

# VERIFICATION
-include flow/verif.mk

# OWN CHECKS ON BAD INPUTS
-include flow/cases.mk

# RESET TESTS OF REVIEW ROWS X3 AND X4
include flow/reset_tests.mk

# HAND-OFF
include flow/handoff.mk

# POWER BREAKDOWN
include flow/power.mk

# MINIMUM RESET LENGTH
include flow/reset_minimum.mk

# SIGN-OFF
# Every level rebuilt to GDS, the sign-off run on the lane and then on the top, and the project's own
# checks of what the sign-off does not measure.
.PHONY: signoff
RELEASE ?= 0
RECORD ?= 0
signoff:
	@THREADS=$(THREADS) PYTHON=$(PYTHON) RELEASE=$(RELEASE) RECORD=$(RECORD) scripts/run_signoff.sh

# RUN EXCERPTS
SIGNOFF_LEVELS := arc_lane arc_lane_130mhz mekong_arc mekong_arc_130mhz
# The sign-off's printed verdicts of the last make signoff, copied into runs/ with the build folder's
# absolute path written as build/.
.PHONY: excerpts
excerpts:
	@for level in $(SIGNOFF_LEVELS); do \
		log=$(BUILD)/signoff_logs/signoff_$$level.log; \
		test -s $$log || { echo "excerpts: $$log is missing"; exit 1; }; \
		grep -q "^SIGNOFF " $$log || { echo "excerpts: $$log has no verdict"; exit 1; }; \
		{ echo "Written by make excerpts from the sign-off's output in the last make signoff."; \
		  sed -e "s|$$(readlink -f $(BUILD))|build|g" -e "s|$(abspath $(BUILD))|build|g" $$log; } \
			> runs/signoff_$$level.txt; \
	done
	@# No absolute path may be left in an excerpt.
	@! grep -nE "(^|[ (=])/[[:alnum:]]" $(foreach level,$(SIGNOFF_LEVELS),runs/signoff_$(level).txt)

# CASE FILES
# The model writes every case file into a copy of its folder, which must match tests/cases as committed.
CASES_CHECK := $(BUILD)/cases
.PHONY: cases-check
cases-check:
	rm -rf $(CASES_CHECK) && mkdir -p $(CASES_CHECK)/model $(CASES_CHECK)/tests/cases
	cp model/*.py $(CASES_CHECK)/model/
	$(PYTHON) $(CASES_CHECK)/model/make_cases.py > $(CASES_CHECK)/cases.log
	@test "$$(ls $(CASES_CHECK)/tests/cases | grep -v README | wc -l)" -eq "$$(ls tests/cases | grep '\.hex$$' | wc -l)" || \
		{ echo "cases-check: the model writes another set of files than tests/cases holds"; exit 1; }
	@for file in $(CASES_CHECK)/tests/cases/*; do \
		cmp -s $$file tests/cases/$$(basename $$file) || { echo "cases-check: $$(basename $$file) differs"; exit 1; }; \
	done
	@echo "cases-check: $$(ls $(CASES_CHECK)/tests/cases | wc -l) case files as committed"

# LANDING CHECKS
.PHONY: test
test:
	@THREADS=$(THREADS) PYTHON=$(PYTHON) scripts/run_tests.sh

# HOUSEKEEPING
.PHONY: help versions clean-lane

versions:
	@$(TOOL_VERSIONS)

clean-lane:
	rm -rf $(LANE_DIR)

help:
	@echo "make synth-lane            synthesize the lane ($(LANE_NETLIST))"
	@echo "make place-lane            lane through detailed placement, scan stitched"
	@echo "make equiv-lane          placed lane netlist against the RTL, scan_en held at 0"
	@echo "make views-lane            lane abstract and slow, typical and fast timing views"
	@echo "make early-lane            DEF for the sign-off's early run"
	@echo "make check-floorplan-lane  placed lane against its floorplan and scan targets"
	@echo "make check-floorplan-top   placed top against its floorplan and scan targets (pin edges, lanes, channels)"
	@echo "make cts-lane              lane clock tree, timing repaired at slow and fast"
	@echo "make route-lane            lane routed, antennas repaired, decap inserted"
	@echo "make final-lane            lane filled, final DEF, netlist and parasitics"
	@echo "make gds-lane              lane GDS with the kit's cells, memories and metal fill"
	@echo "make views-final-lane      lane abstract and timing views from the final database"
	@echo "make views-rc-lane         each corner's parasitics and the lane's timing view from them (top sign-off, hand-off)"
	@echo "make picture-lane          pictures of the placed and final lane in runs/"
	@echo "make extra-rules-lane      the kit's extra DRC rules on the lane's filled GDS (hours); extra-rules-top likewise"
	@echo "make extra-rules-clips     the extra rules again on flattened clips around the top run's markers, lanes included"
	@echo "make extra-rules-clips-case  the clip script on a drawn Metal2 island under the minimum area, which must fail"
	@echo "make check-lane            floorplan, spare, decap, utilization, clock and timing view checks"
	@echo "make check-resets-lane     reset-domain crossings of the final netlist; check-resets-top likewise"
	@echo "make bench-four-state      one testbench run on the RTL in four states (TEST=edges PERIOD=7.69)"
	@echo "make check-cases           every own check on its bad input, which must fail (check-resets-case, check-views-case too)"
	@echo "make check-views-lane      no lane timing view holds an arc from an input to an output"
	@echo "make check-views-case      the view check on a tiny view with such an arc, which must fail"
	@echo "make handoff               GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff"
	@echo "make power-breakdown       the sign-off's workload power by group and lane unit (build/power/breakdown.rst)"
	@echo "make power-breakdown-case  the breakdown script on a small run and its bad power tables, which must fail"
	@echo "make register-groups       flip-flops by register group and the clock gating candidates (runs/register_groups.rst)"
	@echo "make register-groups-case  the register group script on a small run and its bad inputs, which must fail"
	@echo "make signoff               every level to GDS, the sign-off at both levels and the project checks"
	@echo "                           (RECORD=1 renews runs/signoff.csv, RELEASE=1 applies the release bars)"
	@echo "make test                  landing checks: model, testbench, mutants, flow, early sign-off, equivalence"
	@echo "make versions              tool versions"
	@echo "make clean-lane            remove $(LANE_DIR)"
	@echo "Single stages: lane-floorplan lane-scan-swap lane-pdn lane-place-global lane-scan-stitch lane-spares"
	@echo "Variables: THREADS=$(THREADS) BUILD=$(BUILD) LANE_RTL=<files>"
	@test ! -f flow/top.mk || $(MAKE) --no-print-directory top-help 2>/dev/null || true
