# ECO 1
# CONTROL bit 1 clears all five error counters. The released RTL and layout stay as they are: the patched
# RTL is built in a folder of its own, and the change is made on the routed top in metal alone.
ECO1 := eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := flow/eco1/arc_pix_regs.patch
ECO1_DESIGN := designs/mekong_arc_eco1.json
ECO1_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")
ECO1_NETLIST := $(ECO1_DIR)/synth/$(TOP).v
ECO1_TARGETS := eco1-src eco1-synth eco1-layout eco1-equiv eco1-logic eco1-gds eco1-help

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
eco1-src:
	@$(call run_stage,$(ECO1),src,$(TOP_RTL) $(ECO1_PATCH),,$(ECO1_RTL), \
		sh -c 'rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp --parents $(TOP_RTL) $(ECO1_SRC) && \
		patch -p1 -d $(ECO1_SRC) < $(ECO1_PATCH)')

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
	reports/eco1.txt)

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
# Streamed and filled as the released top is, from the ECO's DEF.
eco1-gds:
	@$(call run_stage,$(ECO1),gds,$(ECO1_DIR)/final.def flow/top/gds.py $(TOP_GDS_FILES) $(TECH_LEF) $(SC_LEF) \
		$(TOP_LANE_LEF) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/fill.json,DESIGN_NAME,$(ECO1_DIR)/final.gds, \
		env GDS_DEF=$(abspath $(ECO1_DIR)/final.def) GDS_OUT=$(abspath $(ECO1_DIR)/final.gds) \
		GDS_FILES="$(abspath $(TOP_GDS_FILES))" GDS_REPORT=$(abspath $(ECO1_DIR)/reports/gds.txt) \
		ADDITIONAL_LEFS=$(abspath $(TOP_LANE_LEF)) $(KLAYOUT) -zz -r flow/top/gds.py)
	@cat $(ECO1_DIR)/reports/gds.txt

# SIGN-OFF OF THE LOGIC
# Synthesis, structure, crossings, equivalence with the patched synthesis and RTL, and the frozen layout.
eco1-logic:
	signoff run signoff/mekong_arc_eco1.toml --only logic -j $(THREADS) --out $(BUILD)/signoff/eco1_logic

eco1-help:
	@echo "make eco1-src              patched copy of the RTL in $(ECO1_SRC)"
	@echo "make eco1-synth            the patched top synthesized into $(ECO1_DIR)/synth"
	@echo "make eco1-layout           the change in metal on the released routed top, from its spares"
	@echo "make eco1-equiv            ECO netlist against the patched RTL (ECO1_EQUIV_NETLIST=<netlist>)"
	@echo "make eco1-gds              $(ECO1_DIR)/final.gds with the lanes, memories and metal fill"
	@echo "make eco1-logic            sign-off of the ECO's logic and frozen layout"
