# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(1) $(SYNTH_SCRIPT)

# EQUIVALENCE REFERENCE
# The reference is written from the RTL with the scan outputs removed, as the placed netlist's copy is.
SYNTH_REF = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(LIB_FILES)) --threads $(THREADS) \
	$(addprefix --remove-port ,$(2)) --findings $(3).findings -o $(3) $(4)

# PLACE AND ROUTE
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(FLOW_THREADS)
# Timing sessions of the checks, at the checks' thread count
PNR_TIMING_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
# Procedures around the commands that OpenROAD lacks; flow/common.tcl sources them.
export PNR_HOOKS := tools/pnr.tcl

# SIMULATION
SIM := poppy
# $(call SIM_RUN,file list,top module): compiles and runs at once in four states, and exits 1 on $error.
# The build is held to the same thread count, since by default it takes every core.
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)
# Zero-delay runs take the cells' and memories' specify blocks out, whose zero-width checks would
# otherwise fire on every edge.
SIM_ZERO_DELAY := -nospecify
# $(call SIM_BENCH,file list,top module,plusargs): one zero-delay run of a testbench with its plusargs
SIM_BENCH = $(call SIM_RUN,$(1),$(2)) $(SIM_ZERO_DELAY) $(3)
# $(call SIM_BENCH_PINNED,file list,top module,plusargs): SIM_BENCH, whose compile SIM_RUN already holds
# to THREADS, for targets that run simulations side by side
SIM_BENCH_PINNED = $(call SIM_BENCH,$(1),$(2),$(3))
# $(call SIM_RANDOM_START,seed,module): every flop and memory word of the module's instances starts at a
# value drawn from the seed, and the module runs in two states
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_JOB_TEMPLATE := tools/eqcheck/job.yaml.in
EQUIV_RUN = $(EQUIV) --config $(1)

# VERSIONS
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version
