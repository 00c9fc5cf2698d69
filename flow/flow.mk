# ===========================================================================
# flow.mk  Stages of one level, synthesis to views
# ===========================================================================
# make -f flow/flow.mk DESIGN=l2c_bank views
#
# Each stage starts from the database that the stage before saved, and runs
# again only when the content of its inputs changes (flow/scripts/stage.py).

ROOT            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN          ?= l2c_bank
FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM

# Real paths: the equivalence checker refuses links, and build/ may be one
BUILD_ROOT      := $(shell mkdir -p $(ROOT)/build && realpath $(ROOT)/build)
ifeq ($(BUILD_ROOT),)
$(error $(ROOT)/build can not be made)
endif
BUILD           := $(BUILD_ROOT)/$(DESIGN)
STAMPS          := $(BUILD)/stamps
STAGE           := python3 $(ROOT)/flow/scripts/stage.py

include $(ROOT)/tools/flow.mk
include $(ROOT)/flow/$(DESIGN)/config.mk

# ---------------------------------------------------------------------------
# Sources and libraries
# ---------------------------------------------------------------------------
DESIGN_JSON     := $(ROOT)/designs/$(DESIGN).json
RTL_FILES       ?= $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

VTS             := LVT RVT
SLOW_CELL_LIBS  := $(foreach vt,$(VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS      := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS      := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SYNTH_LIBS      := $(SLOW_CELL_LIBS) $(MACRO_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_DIR       := $(BUILD)/synth
SYNTH_NETLIST   := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_STAGES    := $(SYNTH_DIR)/stages
SYNTH_SDC       := $(ROOT)/constraints/$(DESIGN)_func.sdc

# ---------------------------------------------------------------------------
# Layout: the stock flow's stages on this level's settings
# ---------------------------------------------------------------------------
RESULTS         := $(BUILD)/results/asap7/$(DESIGN)/base
REPORTS         := $(BUILD)/reports/asap7/$(DESIGN)/base
FLOORPLAN_DIR   := $(BUILD)/floorplan

# Barred cells, in synthesis and layout. DFFHQx4 has no scan twin, so every
# flop must map to a DFFHQN that the scan step can swap for an SDFH.
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/$(DESIGN)/config.mk WORK_HOME=$(BUILD) \
       FLOW_ROOT=$(ROOT) FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
       SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) DONT_USE_CELLS="$(DONT_USE)" \
       NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE)

FLOW_SETTINGS   := $(ROOT)/flow/flow.mk $(ROOT)/tools/flow.mk $(ROOT)/flow/$(DESIGN)/config.mk
LAYOUT_SCRIPTS   = $(wildcard $(ROOT)/flow/$(DESIGN)/*.tcl) \
                   $(addprefix $(ROOT)/flow/scripts/,stage.py floorplan_$(DESIGN_KIND).py scan_swap.tcl scan_stitch.tcl write_views.tcl)

.PHONY: synth floorplan place cts route eco finish views place-timing final-timing picture equivalence ci-place clean-layout

synth:
	@mkdir -p $(SYNTH_DIR)
	@$(STAGE) $(STAMPS)/synth.sha256 \
	    --inputs $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(FLOW_SETTINGS) \
	    --values "$(SYNTH_LIBS)" "$(RTL_FILES)" "$(THREADS)" \
	    --outputs $(SYNTH_NETLIST) -- \
	    bash -c 'set -e; rm -rf $(SYNTH_STAGES); $(SYNTH_COMMAND); \
	             $(ORFS) do-yosys do-1_synth > $(SYNTH_DIR)/database.log 2>&1 \
	             || { tail -30 $(SYNTH_DIR)/database.log; exit 1; }'

floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan.sha256 \
	    --inputs $(STAMPS)/synth.sha256 $(SYNTH_SDC) $(FLOW_SETTINGS) $(LAYOUT_SCRIPTS) \
	    --outputs $(RESULTS)/2_floorplan.odb -- \
	    bash -c 'set -e; \
	             python3 $(ROOT)/flow/scripts/floorplan_$(DESIGN_KIND).py --netlist $(SYNTH_NETLIST) \
	                 --top $(DESIGN) --lef $(MACRO_LEFS) --liberty $(SYNTH_LIBS) --out $(FLOORPLAN_DIR); \
	             $(ORFS) do-floorplan > $(BUILD)/floorplan.log 2>&1 \
	             || { tail -30 $(BUILD)/floorplan.log; exit 1; }'

place: floorplan
	@$(STAGE) $(STAMPS)/place.sha256 \
	    --inputs $(STAMPS)/floorplan.sha256 $(FLOW_SETTINGS) $(LAYOUT_SCRIPTS) \
	    --outputs $(RESULTS)/3_place.odb $(BUILD)/views/$(DESIGN)_place.def -- \
	    bash -c 'set -e; $(ORFS) do-place > $(BUILD)/place.log 2>&1 \
	             || { tail -30 $(BUILD)/place.log; exit 1; }; \
	             mkdir -p $(BUILD)/views; \
	             VIEW_ODB=$(RESULTS)/3_place.odb VIEW_OUT=$(BUILD)/views/$(DESIGN)_place \
	                 $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/write_views.tcl > $(BUILD)/views/views.log 2>&1'

# Clock tree, then timing repair against the tree's arrivals
cts: place
	@$(STAGE) $(STAMPS)/cts.sha256 \
	    --inputs $(STAMPS)/place.sha256 $(FLOW_SETTINGS) $(LAYOUT_SCRIPTS) \
	    --outputs $(RESULTS)/4_cts.odb -- \
	    bash -c '$(ORFS) do-cts > $(BUILD)/cts.log 2>&1 \
	             || { tail -30 $(BUILD)/cts.log; exit 1; }'

# Global and detailed routing, antennas and fill cells
route: cts
	@$(STAGE) $(STAMPS)/route.sha256 \
	    --inputs $(STAMPS)/cts.sha256 $(FLOW_SETTINGS) $(LAYOUT_SCRIPTS) \
	    --outputs $(RESULTS)/5_route.odb -- \
	    bash -c 'set -e; $(ORFS) do-route > $(BUILD)/route.log 2>&1 \
	             || { tail -30 $(BUILD)/route.log; exit 1; }; \
	             cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_routed.odb'

# Changes to the routed database, where a level has them (ECO_TCL). The
# stage reads the router's own copy and writes the database that finish reads.
FINISH_AFTER    ?= route
# Layouts that the GDS merge reads besides the level's own
MERGED_GDS      ?=

eco: route
	@$(STAGE) $(STAMPS)/eco.sha256 \
	    --inputs $(STAMPS)/route.sha256 $(ECO_TCL) \
	    --outputs $(RESULTS)/5_route.odb -- \
	    bash -c 'env ECO_IN=$(RESULTS)/5_route_routed.odb ECO_OUT=$(RESULTS)/5_route.odb ECO_REPORTS=$(REPORTS) \
	                 ECO_FILL_CELLS="$(ECO_FILL_CELLS)" $(OPENROAD_EXE) -threads $(THREADS) -exit $(ECO_TCL) \
	                 > $(BUILD)/eco.log 2>&1 || { tail -30 $(BUILD)/eco.log; exit 1; }'

# Final database, DEF, netlist and GDS
FINAL_VIEWS     := $(BUILD)/views/$(DESIGN)_final

finish: $(FINISH_AFTER)
	@$(STAGE) $(STAMPS)/finish.sha256 \
	    --inputs $(STAMPS)/$(FINISH_AFTER).sha256 $(FLOW_SETTINGS) $(LAYOUT_SCRIPTS) $(MERGED_GDS) \
	    --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(FINAL_VIEWS).def $(FINAL_VIEWS).v -- \
	    bash -c 'set -e; $(ORFS) do-finish do-gds > $(BUILD)/finish.log 2>&1 \
	             || { tail -30 $(BUILD)/finish.log; exit 1; }; \
	             mkdir -p $(BUILD)/views; \
	             cp $(RESULTS)/6_final.def $(FINAL_VIEWS).def; \
	             cp $(RESULTS)/6_final.v $(FINAL_VIEWS).v'

# Views for the level above: abstract and one Liberty a corner, each corner
# in a session of its own. The SDC loses its driving cells, which the model
# would otherwise count into every arc.
VIEW_DIR        := $(BUILD)/views
VIEW_SDC        := $(VIEW_DIR)/$(DESIGN)_views.sdc
VIEW_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
TIMING_CORNERS  := SS TT FF
# The kit ships a second, later FF RVT SIMPLE file under the same library
# name. Timing sign-off reads the 211120 one, so the later one is left out.
cell_libs        = $(filter-out %_250407.lib.gz,$(foreach vt,$(VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))) $(MACRO_LIBS)

define TIMING_VIEW
env SCAN_EN_FREE=1 VIEW_LIBS="$(call cell_libs,$(1))" VIEW_ODB=$(RESULTS)/6_final.odb \
    VIEW_SDC=$(VIEW_SDC) VIEW_RULES=$(VIEW_RULES) VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef VIEW_LIB_NAME=$(DESIGN)_$(1) \
    VIEW_LIB_OUT=$(VIEW_DIR)/$(DESIGN)_$(1).lib $(if $(filter SS,$(1)),VIEW_LEF_OUT=$(VIEW_DIR)/$(DESIGN).lef) \
    $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/timing_view.tcl > $(VIEW_DIR)/view_$(1).log 2>&1 \
    || { tail -20 $(VIEW_DIR)/view_$(1).log; exit 1; }
endef

views: finish
	@$(STAGE) $(STAMPS)/views.sha256 \
	    --inputs $(STAMPS)/finish.sha256 $(SYNTH_SDC) $(ROOT)/flow/scripts/timing_view.tcl $(FLOW_SETTINGS) \
	    --values "$(TIMING_CORNERS)" \
	    --outputs $(VIEW_DIR)/$(DESIGN).lef $(foreach corner,$(TIMING_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) -- \
	    bash -c 'set -e; sed "/^set_driving_cell/d" $(SYNTH_SDC) > $(VIEW_SDC); \
	             if grep -n set_driving_cell $(VIEW_SDC); then echo "views: $(VIEW_SDC) keeps a driving cell"; exit 1; fi; \
	             $(foreach corner,$(TIMING_CORNERS),$(call TIMING_VIEW,$(corner));)'

# Extracted timing of the final database, one corner a session
define TIMING_REPORT
env SCAN_EN_FREE=1 REPORT_LIBS="$(call cell_libs,$(1))" REPORT_ODB=$(RESULTS)/6_final.odb \
    REPORT_SDC=$(SYNTH_SDC) REPORT_RULES=$(VIEW_RULES) REPORT_OUT=$(BUILD)/timing/final_$(1) \
    $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/report_routed.tcl > $(BUILD)/timing/final_$(1).log 2>&1 \
    || { tail -20 $(BUILD)/timing/final_$(1).log; exit 1; }
echo "$(1): $$(grep -E '^(worst|tns)' $(BUILD)/timing/final_$(1).summary | tr '\n' ' ')"
endef

final-timing: finish
	@mkdir -p $(BUILD)/timing
	@$(foreach corner,$(TIMING_CORNERS),$(call TIMING_REPORT,$(corner));)

# Picture of the routed level, supply nets hidden
PICTURE_PNG     ?= $(ROOT)/doc/images/$(DESIGN).png
PICTURE_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
                   $(MACRO_LEFS)

picture: finish
	@mkdir -p $(dir $(PICTURE_PNG))
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FINAL_VIEWS).def \
	    PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=800 \
	    openroad -gui -no_init -no_splash -exit $(ROOT)/flow/scripts/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }

# Flow gate for every landing: placement, then the checks that must stop it
CHECK_DIR       ?= $(BUILD)/check
CHECK_ODB       ?= $(RESULTS)/3_place.odb
CHECK_MODES     ?= func shift
CHECK_SDC_DIR   ?= $(ROOT)/constraints

ci-place: place
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in $(CHECK_MODES); do \
	    CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CHECK_SDC_DIR)/$(DESIGN)_$$mode.sdc \
	    CHECK_LIBS="$(SYNTH_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/check_layout.tcl > $(CHECK_DIR)/$$mode.log 2>&1 \
	        || status=1; \
	    grep -E '^(FAULT|check_layout)' $(CHECK_DIR)/$$mode.log \
	        || { echo "check_layout: no verdict in $(CHECK_DIR)/$$mode.log"; status=1; }; \
	done; exit $$status

# Placed timing at the base and ECO periods, ideal clocks
TIMING_PERIODS  ?= 980 943

place-timing: place
	@mkdir -p $(BUILD)/timing
	@for period in $(TIMING_PERIODS); do \
	    CLK_PERIOD_PS=$$period PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(SYNTH_LIBS)" \
	    REPORT_ODB=$(RESULTS)/3_place.odb REPORT_SDC=$(SYNTH_SDC) \
	    REPORT_OUT=$(BUILD)/timing/place_$$period \
	    $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/report_timing.tcl > $(BUILD)/timing/place_$$period.log 2>&1 \
	        || { tail -20 $(BUILD)/timing/place_$$period.log; exit 1; }; \
	    grep -E 'clk |worst|tns' $(BUILD)/timing/place_$$period.summary; \
	done

# Last netlist of the flow against the RTL
EQUIV_DIR       := $(BUILD)/equivalence
EQUIV_NETLIST   := $(BUILD)/views/$(DESIGN)_place.v

equivalence: place
	$(EQUIV_COMMAND)

clean-layout:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects \
	    $(foreach stage,floorplan place cts route finish views,$(STAMPS)/$(stage).sha256)
