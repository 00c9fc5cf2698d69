# ===========================================================================
# flow.mk  Tools that run synthesis, layout and equivalence
# ===========================================================================
# Included by flow/flow.mk. Every tool runs on THREADS threads.

THREADS         ?= 4

# ---------------------------------------------------------------------------
# Layout: laypnr takes OpenROAD's commands and runs the stock stages
# ---------------------------------------------------------------------------
LAYOUT_EXE      := /usr/local/bin/laypnr
export OPENROAD_EXE := $(LAYOUT_EXE)
export NUM_CORES    := $(THREADS)

# laypnr's tree builder spends skew on data paths unless it is bounded, and
# the registers at a partition's ports must stay near the mean arrival.
export CTS_TOOL_ARGS := -max_skew 30

# ---------------------------------------------------------------------------
# Synthesis: gatesyn with tools/synth.tcl
# ---------------------------------------------------------------------------
SYNTH_EXE       := gatesyn
SYNTH_SCRIPT    := $(ROOT)/tools/synth.tcl

# Writes $(SYNTH_NETLIST), the hint folder $(SYNTH_STAGES) and reports
define SYNTH_COMMAND
env DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SYNTH_LIBS="$(SYNTH_LIBS)" DONT_USE_CELLS="$(DONT_USE)" \
    SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_STAGES=$(SYNTH_STAGES) \
    SYNTH_REPORTS=$(SYNTH_DIR) THREADS=$(THREADS) \
    $(SYNTH_EXE) --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT) \
    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Equivalence: eqcheck, last flow netlist against the RTL
# ---------------------------------------------------------------------------
EQUIV_EXE       := eqcheck
EQUIV_JOB       := $(ROOT)/tools/eqcheck/job.py
EQUIV_BUDGET_S  ?= 3600
EQUIV_CLOCKS    ?= $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

# The reference is the RTL as gatesyn reads it, without the scan outputs,
# which only the stitched netlist drives.
define EQUIV_COMMAND
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(SYNTH_EXE) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
    --remove-port scan_out --threads $(THREADS) \
    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
python3 $(EQUIV_JOB) --netlist $(EQUIV_NETLIST) --top $(DESIGN) \
    --libs $(SYNTH_LIBS) --stages $(SYNTH_STAGES) --budget $(EQUIV_BUDGET_S) \
    --threads $(THREADS) --clocks $(EQUIV_CLOCKS) --folder $(EQUIV_DIR)
cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
    status=$$?; tail -15 eqcheck.log; \
    if [ $$status -ne 0 ]; then echo "equivalence: eqcheck exit $$status, not proved"; exit 1; fi
endef
