# ECO 1
# CONTROL bit 1 clears all five error counters. The released RTL and layout stay as they are: the patched
# RTL is built in a folder of its own, and the change is made on the routed top in metal alone.
ECO1 := eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_DESIGN := designs/mekong_arc_eco1.json
ECO1_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")
ECO1_NETLIST := $(ECO1_DIR)/synth/$(TOP).v
ECO1_TARGETS := eco1-src eco1-cases eco1-synth eco1-layout eco1-equiv eco1-logic eco1-gds eco1-rc eco1-views eco1-sdc eco1-checks picture-eco1 extra-rules-eco1 eco1-help

# Other work shares the machine, so the ECO's own runs take four threads.
ECO1_THREADS := 4

$(ECO1_TARGETS): FLOW_THREADS := $(ECO1_THREADS)
$(ECO1_TARGETS): export NUM_CORES := $(ECO1_THREADS)
$(ECO1_TARGETS): export ROUTE_THREADS := $(ECO1_THREADS)
$(ECO1_TARGETS): export DESIGN_NAME := $(TOP)
$(ECO1_TARGETS): export RESULTS_DIR := $(ECO1_DIR)
$(ECO1_TARGETS): export REPORTS_DIR := $(ECO1_DIR)/reports
$(ECO1_TARGETS): export SDC_FILE := flow/$(TOP).sdc
$(ECO1_TARGETS): export ADDITIONAL_LEFS := $(TOP_LANE_LEF)
$(ECO1_TARGETS): export LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LANE_LIB)
$(ECO1_TARGETS): export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LANE_LIB)
$(ECO1_TARGETS): export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_LANE_FAST_LIB)
$(ECO1_TARGETS): export MIN_ROUTING_LAYER := Metal2
$(ECO1_TARGETS): export MAX_ROUTING_LAYER := TopMetal1

.PHONY: $(ECO1_TARGETS)

# PATCHED SOURCES
# The RTL, the testbench and the model of the release are copied into the build folder, and the change's
# patches applied there, so that rtl/, tb/ and model/ stay as released.
ECO1_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO1_COPIED := $(TOP_RTL) $(wildcard tb/*.sv tb/*.rst tb/*/*.sv model/*.py)

eco1-src:
	@$(call run_stage,$(ECO1),src,$(ECO1_COPIED) $(ECO1_PATCHES),, \
		$(ECO1_RTL) $(ECO1_SRC)/tb/arc_tb.sv $(ECO1_SRC)/model/arc_model.py $(ECO1_SRC)/model/make_cases.py, \
		sh -c 'rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp --parents $(ECO1_COPIED) $(ECO1_SRC) && \
		for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done')

# The case files of the new run are committed in tests/cases. The patched model must write them, and
# every other case, exactly as they stand, and pass its own tests.
eco1-cases: eco1-src
	rm -rf $(ECO1_SRC)/tests && mkdir -p $(ECO1_SRC)/tests/cases
	$(PYTHON) $(ECO1_SRC)/model/make_cases.py > $(ECO1_DIR)/cases.log
	@for file in $(ECO1_SRC)/tests/cases/*; do \
		cmp -s $$file tests/cases/$$(basename $$file) || { echo "eco1-cases: $$(basename $$file) differs"; exit 1; }; \
	done
	@echo "eco1-cases: $$(ls $(ECO1_SRC)/tests/cases | wc -l) case files as committed"
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO1_SRC)/model

# SYNTHESIS
# The same script and settings as the top's own synthesis, on the patched copy.
$(ECO1_TARGETS): export SYNTH_DIR := $(ECO1_DIR)/synth
$(ECO1_TARGETS): export RTL_FILES := $(ECO1_RTL)
$(ECO1_TARGETS): export SYNTH_BLACKBOXES := arc_lane

eco1-synth: eco1-src
	@$(call run_stage,$(ECO1),synth,$(ECO1_RTL) $(SYNTH_SCRIPT) $(SDC_FILE) $(TECH_LEF) $(SC_LEF) $(TOP_LANE_LEF) $(TOP_LANE_LIB), \
		DESIGN_NAME RTL_FILES LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS KEEP_CELL NUM_CORES SYNTH_BLACKBOXES, \
		$(ECO1_NETLIST),$(call SYNTH_RUN,$(ECO1_DIR)/synth/run_record.json))

# ECO STAGE
# The stage starts from the released routed top and never rebuilds it: a missing start stops the stage.
ECO1_START := $(TOP_DIR)/final.odb
ECO1_START_SPEF := $(TOP_DIR)/final_slow.spef $(TOP_DIR)/final_fast.spef
ECO1_OUTPUTS := $(addprefix $(ECO1_DIR)/,final.odb final.def final.v final.sdc final_slow.spef final_fast.spef \
	spares_used.txt reports/eco1.txt)

eco1-layout:
	@$(call run_stage,$(ECO1),eco,$(ECO1_START) $(ECO1_START_SPEF) flow/eco1/eco.tcl flow/top/corners.tcl $(TOP_INPUTS) \
		$(PNR_ECO_HOOKS) $(FAST_LIB_FILES),$(TOP_VARS) PNR_ECO_HOOKS SLOW_LIB_FILES FAST_LIB_FILES ROUTE_THREADS, \
		$(ECO1_OUTPUTS), \
		env LIB_FILES= ODB_IN=$(ECO1_START) ODB_OUT=$(ECO1_DIR)/final.odb $(PNR_RUN) flow/eco1/eco.tcl)
	@cat $(ECO1_DIR)/reports/eco1.txt

# EQUIVALENCE
# The ECO netlist against the patched RTL, with the lanes as boxes, the test controls held at 0 and the
# scan outputs removed from both sides. As for the lane, the checker runs in the resolved folder with its
# inputs one level below.
# ECO1_EQUIV_NETLIST can name another netlist, such as the released one, which must fail.
ECO1_EQUIV ?= $(ECO1_DIR)/equiv
ECO1_EQUIV_NETLIST ?= $(ECO1_DIR)/final.v
ECO1_EQUIV_WALL ?= 3600

eco1-equiv:
	@rm -rf $(ECO1_EQUIV) && mkdir -p $(ECO1_EQUIV)/inputs
	$(call SYNTH_REF_BOXED,$(TOP),scan_out,$(ECO1_EQUIV)/inputs/reference.v,$(ECO1_RTL),arc_lane)
	$(PYTHON) scripts/remove_port.py --top $(TOP) --port scan_out $(ECO1_EQUIV_NETLIST) $(ECO1_EQUIV)/inputs/netlist.v
	cp -rL $(ECO1_DIR)/synth/stages $(ECO1_EQUIV)/inputs/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(foreach lib,$(realpath $(LIB_FILES)),'$(lib)',)|" -e 's|,]|]|' \
		-e "s|@CLOCKS@|'pix_clk', 'hclk'|" -e 's|@CONSTANTS@|scan_en: 0, test_mode: 0|' \
		-e 's|@RESET@|pix_rst_n: 0, hresetn: 0|' -e 's|@THREADS@|$(THREADS)|' \
		-e 's|@WALL@|$(ECO1_EQUIV_WALL)|' $(EQUIV_CLOCKS_JOB_TEMPLATE) > $(ECO1_EQUIV)/job.yaml
	cd "$$(readlink -f $(ECO1_EQUIV))" && $(call EQUIV_RUN,job.yaml)

# GDS
# Streamed, filled and slitted as the released top is, from the ECO's DEF.
eco1-gds:
	@$(call run_stage,$(ECO1),gds,$(ECO1_DIR)/final.def flow/top/gds.py $(TOP_GDS_FILES) $(TECH_LEF) $(SC_LEF) \
		$(TOP_LANE_LEF) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/fill.json,DESIGN_NAME,$(ECO1_DIR)/final.gds $(ECO1_DIR)/slits.txt, \
		env GDS_DEF=$(abspath $(ECO1_DIR)/final.def) GDS_OUT=$(abspath $(ECO1_DIR)/final.gds) GDS_SLITS=$(abspath $(ECO1_DIR)/slits.txt) \
		GDS_FILES="$(abspath $(TOP_GDS_FILES))" GDS_REPORT=$(abspath $(ECO1_DIR)/reports/gds.txt) \
		ADDITIONAL_LEFS=$(abspath $(TOP_LANE_LEF)) $(KLAYOUT) -zz -r flow/top/gds.py)
	@cat $(ECO1_DIR)/reports/gds.txt

# CORNER PARASITICS
# Each corner's SPEF from the ECO's extraction, as for the released levels.
eco1-rc:
	@$(call corner_spef,$(ECO1),$(ECO1_DIR))

# VIEWS AND CONSTRAINTS
# The top's abstract, timing views and plain SDC, written from the ECO's database as for the released top.
ECO1_VIEWS := $(ECO1_DIR)/views
eco1-views: eco1-rc
	@$(foreach corner,slow typ fast,$(call run_stage,$(ECO1),views_$(corner), \
		$(ECO1_DIR)/final.odb flow/abstract.tcl flow/common.tcl $(PNR_HOOKS) $(SDC_FILE) $(call top_libs,$(corner)) \
		$(ECO1_DIR)/corners/final_$(corner).spef, \
		$(PNR_VARS) VIEW_CORNER VIEW_LIB VIEW_LEF VIEW_SPEF SDC_NO_DRIVERS, \
		$(ECO1_VIEWS)/$(TOP)_$(corner).lib $(if $(filter slow,$(corner)),$(ECO1_VIEWS)/$(TOP).lef), \
		env LIB_FILES="$(call top_libs,$(corner))" VIEW_CORNER=$(corner) SDC_NO_DRIVERS=1 \
		VIEW_LIB=$(ECO1_VIEWS)/$(TOP)_$(corner).lib VIEW_LEF=$(if $(filter slow,$(corner)),$(ECO1_VIEWS)/$(TOP).lef) \
		VIEW_SPEF=$(ECO1_DIR)/corners/final_$(corner).spef \
		ODB_IN=$(ECO1_DIR)/final.odb $(PNR_RUN) flow/abstract.tcl) &&) true

eco1-sdc: eco1-rc
	@$(call mode_sdc,$(ECO1),$(ECO1_DIR))

# PROJECT CHECKS ON THE ECO'S LAYOUT
# The top's own checks, read from the ECO's folder. The spares that the ECO took count as logic, scan shift
# runs through every chain of the ECO's netlist, and the four-state reset simulation runs on the patched RTL.
eco1-checks:
	$(MAKE) --no-print-directory check-tm2-top check-timing-top check-ir-top check-spares-top check-decap-top \
		check-antenna-top TOP_DIR=$(ECO1_DIR) TOP_CHECKS=$(ECO1_DIR)/checks SPARES_USED=$(ECO1_DIR)/spares_used.txt
	$(PYTHON) scripts/scan_shift_sim --build $(BUILD) --out $(ECO1_DIR)/scan_sim --simulator '$(SIM_COMMAND)' \
		--top-netlist $(ECO1_DIR)/final.v
	$(PYTHON) scripts/reset_sim --out $(ECO1_DIR)/reset_sim --simulator '$(SIM_COMMAND)' --rtl $(ECO1_SRC)/rtl

# SIGN-OFF OF THE LOGIC
# Synthesis, structure, crossings, equivalence with the patched synthesis and RTL, and the frozen layout.
eco1-logic:
	signoff run signoff/mekong_arc_eco1.toml --only logic -j $(THREADS) --out $(BUILD)/signoff/eco1_logic

# PICTURE
picture-eco1:
	@$(call top_picture,$(ECO1_DIR)/final.def,runs/$(TOP)_eco1_final.png)

# The kit's extra DRC rules on the ECO's GDS, as for the released levels (hours).
extra-rules-eco1:
	$(call extra_rules,mekong_arc_eco1)

eco1-help:
	@echo "make eco1-src              patched copy of the RTL, testbench and model in $(ECO1_SRC)"
	@echo "make eco1-cases            the patched model's cases against tests/cases, and its tests"
	@echo "make eco1-synth            the patched top synthesized into $(ECO1_DIR)/synth"
	@echo "make eco1-layout           the change in metal on the released routed top, from its spares"
	@echo "make eco1-equiv            ECO netlist against the patched RTL (ECO1_EQUIV_NETLIST=<netlist>)"
	@echo "make eco1-gds              $(ECO1_DIR)/final.gds with the lanes, memories, metal fill and slits"
	@echo "make eco1-rc               each corner's parasitics of the ECO's layout"
	@echo "make eco1-views            the top's abstract and timing views from the ECO's database; eco1-sdc its plain SDC"
	@echo "make picture-eco1          runs/mekong_arc_eco1_final.png, the ECO's final layout"
	@echo "make extra-rules-eco1      the kit's extra DRC rules on the ECO's GDS (about an hour)"
	@echo "make eco1-checks           the project's checks on the ECO's layout (IR, TopMetal2, antenna, spares, scan, reset)"
	@echo "make eco1-logic            sign-off of the ECO's logic and frozen layout"
