# ===========================================================================
# calvert_l2c.mk  Top-level stages, bank views and checks
# ===========================================================================
# make -f flow/calvert_l2c.mk place
#
# The top is built with the bank as a hardened macro. Its abstract and
# timing views are copies of those of the routed bank (BANK_STAGE = routed)
# or are written from the placed bank (BANK_STAGE = placed), so the top's
# stages run again whenever those views change.

DESIGN          := calvert_l2c
TOP_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BANK            := l2c_bank

# The bank's own file stays out of synthesis; its instances take the view
RTL_FILES       ?= $(shell python3 -c 'import json, re, sys; \
                     root = sys.argv[1]; \
                     files = json.load(open(root + "/designs/calvert_l2c.json"))["files"]; \
                     print(" ".join(root + "/" + f for f in files \
                         if not re.search(r"^\s*module\s+$(BANK)\b", open(root + "/" + f).read(), re.M)))' $(TOP_ROOT))

include $(TOP_ROOT)/flow/flow.mk

# ---------------------------------------------------------------------------
# Bank views
# ---------------------------------------------------------------------------
BANK_STAGE      ?= routed
BANK_RESULTS    := $(BUILD_ROOT)/$(BANK)/results/asap7/$(BANK)/base
BANK_ROUTED     := $(BUILD_ROOT)/$(BANK)/views
BANK_ODB        := $(BANK_RESULTS)/3_place.odb
BANK_GDS        := $(BANK_RESULTS)/6_final.gds
BANK_SDC        := $(ROOT)/constraints/$(BANK)_func.sdc
BANK_VIEWS      := $(BUILD)/bank
BANK_LEF        := $(BANK_VIEWS)/$(BANK).lef
BANK_MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(LIB_DIR)/$(macro).lib)
VIEW_CORNERS    := SS TT FF
CORNER_LIBS_SS  := $(SLOW_CELL_LIBS)
CORNER_LIBS_TT  := $(foreach vt,$(VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
CORNER_LIBS_FF  := $(filter-out %_250407.lib.gz,$(foreach vt,$(VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))))

LAYOUT_SCRIPTS  += $(ROOT)/tools/place_ports.tcl $(ROOT)/tools/route_repair.tcl
MERGED_GDS      := $(BANK_GDS)
MACRO_LEFS      += $(BANK_LEF)
SYNTH_LIBS      += $(BANK_VIEWS)/$(BANK)_SS.lib
FLOW_SETTINGS   += $(BANK_LEF) $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/$(BANK)_$(corner).lib) \
                   $(TOP_ROOT)/flow/calvert_l2c.mk

# One session a corner, from an SDC without its driving cells
define VIEW_COMMAND
env THREADS=$(THREADS) SCAN_EN_FREE=1 PLATFORM_DIR=$(PLATFORM_DIR) \
    VIEW_LIBS="$(CORNER_LIBS_$(1)) $(BANK_MACRO_LIBS)" VIEW_ODB=$(BANK_ODB) \
    VIEW_SDC=$(BANK_VIEWS)/$(BANK)_views.sdc VIEW_LIB_NAME=$(BANK)_$(1) \
    VIEW_LIB_OUT=$(BANK_VIEWS)/$(BANK)_$(1).lib $(if $(filter SS,$(1)),VIEW_LEF_OUT=$(BANK_LEF)) \
    $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/block_views.tcl > $(BANK_VIEWS)/$(1).log 2>&1 \
    || { tail -20 $(BANK_VIEWS)/$(1).log; exit 1; }
endef

BANK_VIEW_FILES := $(BANK_LEF) $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/$(BANK)_$(corner).lib)


.PHONY: bank-views global-route func-timing clock-report flat-timing revision-timing check-floorplan pictures supply-sources final-sources \
        strip-crossings handoff-resolve handoff-read

ifeq ($(BANK_STAGE),routed)
# Copies, so that a bank run in progress never changes the top's inputs
bank-views:
	@mkdir -p $(BANK_VIEWS)
	@$(STAGE) $(STAMPS)/bank_views.sha256 \
	    --inputs $(BANK_ROUTED)/$(BANK).lef $(foreach corner,$(VIEW_CORNERS),$(BANK_ROUTED)/$(BANK)_$(corner).lib) \
	             $(BANK_GDS) $(TOP_ROOT)/flow/calvert_l2c.mk \
	    --values "$(BANK_STAGE)" "$(VIEW_CORNERS)" \
	    --outputs $(BANK_VIEW_FILES) -- \
	    bash -c 'set -e; cp $(BANK_ROUTED)/$(BANK).lef $(BANK_LEF); \
	             $(foreach corner,$(VIEW_CORNERS),cp $(BANK_ROUTED)/$(BANK)_$(corner).lib $(BANK_VIEWS)/$(BANK)_$(corner).lib;) \
	             echo "routed bank views from $(BANK_ROUTED)" > $(BANK_VIEWS)/source.txt'
else
bank-views:
	@mkdir -p $(BANK_VIEWS)
	@$(STAGE) $(STAMPS)/bank_views.sha256 \
	    --inputs $(BANK_ODB) $(BANK_SDC) $(ROOT)/flow/scripts/block_views.tcl $(TOP_ROOT)/flow/calvert_l2c.mk \
	    --values "$(BANK_STAGE)" "$(VIEW_CORNERS)" "$(VTS)" \
	    --outputs $(BANK_VIEW_FILES) -- \
	    bash -c 'set -e; sed "/^set_driving_cell/d" $(BANK_SDC) > $(BANK_VIEWS)/$(BANK)_views.sdc; \
	             if grep -n set_driving_cell $(BANK_VIEWS)/$(BANK)_views.sdc; then echo "bank-views: a driving cell is left"; exit 1; fi; \
	             $(foreach corner,$(VIEW_CORNERS),$(call VIEW_COMMAND,$(corner));) \
	             echo "placed bank views from $(BANK_ODB)" > $(BANK_VIEWS)/source.txt'
endif

synth: bank-views

# The picture of flow/flow.mk lists the macro LEFs before the bank's is added
PICTURE_LEFS    += $(BANK_LEF)

# ---------------------------------------------------------------------------
# Global route alone, functional timing, clock report and flat timing
# ---------------------------------------------------------------------------
# Settings are judged here before the router's long detailed stage
global-route: cts
	@$(ORFS) do-5_1_grt > $(BUILD)/global_route.log 2>&1 || { tail -30 $(BUILD)/global_route.log; exit 1; }
	@tail -6 $(BUILD)/global_route.log

# Extracted timing of the final database in functional mode, with the bank
# view of each corner. The final-timing of flow/flow.mk leaves scan_en free
# and reads no bank view, which suits the bank, not the top.
func-timing: finish
	@mkdir -p $(BUILD)/timing
	@for corner in SS FF; do \
	    case $$corner in SS) libs="$(CORNER_LIBS_SS)";; FF) libs="$(CORNER_LIBS_FF)";; esac; \
	    REPORT_LIBS="$$libs $(MACRO_LIBS) $(BANK_VIEWS)/$(BANK)_$$corner.lib" REPORT_ODB=$(RESULTS)/6_final.odb \
	    REPORT_SDC=$(SYNTH_SDC) REPORT_RULES=$(VIEW_RULES) REPORT_OUT=$(BUILD)/timing/func_$$corner \
	    $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/report_routed.tcl > $(BUILD)/timing/func_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/timing/func_$$corner.log; exit 1; }; \
	    echo "$$corner: $$(grep -E '^(worst|tns)' $(BUILD)/timing/func_$$corner.summary | tr '\n' ' ')"; \
	 done

# Port budget references and the flow's timing of the routed top, in each
# mode at each corner, for the hand-off SDCs (make handoff). The design SDC
# is read at the period HANDOFF_PERIOD, with scan_en under case analysis.
HANDOFF_WORK    ?= $(BUILD)/handoff_work
HANDOFF_PERIOD  ?= 980

handoff-resolve:
	@mkdir -p $(HANDOFF_WORK)
	@for mode in func shift; do for corner in SS TT FF; do \
	    case $$corner in SS) libs="$(call cell_libs,SS)";; TT) libs="$(call cell_libs,TT)";; FF) libs="$(call cell_libs,FF)";; esac; \
	    log=$(HANDOFF_WORK)/$${mode}_$$corner.log; \
	    env -u SCAN_EN_FREE CLK_PERIOD_PS=$(HANDOFF_PERIOD) HR_PERIOD=$(HANDOFF_PERIOD) \
	        HR_LIBS="$$libs $(BANK_VIEWS)/$(BANK)_$$corner.lib" HR_ODB=$(RESULTS)/6_final.odb \
	        HR_SPEF=$(VIEW_DIR)/$(DESIGN)_$$corner.spef HR_SDC=$(ROOT)/constraints/$(DESIGN)_$$mode.sdc \
	        HR_OUT=$(HANDOFF_WORK)/$${mode}_$$corner \
	        $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/handoff_resolve.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    grep -q "^handoff_resolve: done" $$log || { echo "handoff-resolve: $$log did not end"; exit 1; }; \
	    echo "$$mode $$corner: $$(head -1 $(HANDOFF_WORK)/$${mode}_$$corner.timing)"; \
	 done; done

# The hand-off folders of make handoff, each alone in fresh sessions of
# this flow's timing engine (flow) and of OpenSTA (opensta), both modes at
# SS and FF, with the hand-off SDC (flow/scripts/handoff_read.tcl). Four
# sessions run side by side.
HANDOFF_REVISIONS := base_1p02ghz eco_1p06ghz

handoff-read:
	@mkdir -p $(HANDOFF_READ)
	@for revision in $(HANDOFF_REVISIONS); do for tool in flow opensta; do \
	    for mode in func shift; do for corner in SS FF; do \
	        case $$corner in SS) libs="$(call cell_libs,SS)";; FF) libs="$(call cell_libs,FF)";; esac; \
	        case $$tool in flow) run="$(OPENROAD_EXE) -exit";; opensta) run="sta -no_splash -exit";; esac; \
	        stem=$(HANDOFF_READ)/$${revision}_$${mode}_$${corner}_$$tool; \
	        env -i PATH="$$PATH" HOME="$$HOME" HO_DIR=$(HANDOFF)/$$revision HO_MODE=$$mode HO_CORNER=$$corner \
	            HO_LIBS="$$libs" HO_OUT=$$stem $$run $(ROOT)/flow/scripts/handoff_read.tcl > $$stem.log 2>&1 & \
	    done; done; wait; \
	 done; done
	@ls $(HANDOFF_READ)/*.timing | wc -l

# Clock arrivals by group at SS and FF: routed with the extraction of
# func-timing, or placed (CLOCK_STAGE = 4_cts) with estimates
CLOCK_STAGE     ?= 6_final
CLOCK_CORNERS   := SS FF

clock-report:
	@mkdir -p $(BUILD)/timing
	@for corner in $(CLOCK_CORNERS); do \
	    case $$corner in SS) libs="$(CORNER_LIBS_SS)";; FF) libs="$(CORNER_LIBS_FF)";; esac; \
	    if [ "$(CLOCK_STAGE)" = 6_final ]; then export CLOCK_SPEF=$(BUILD)/timing/func_$$corner.spef; fi; \
	    CLOCK_LIBS="$$libs $(MACRO_LIBS) $(BANK_VIEWS)/$(BANK)_$$corner.lib" PLATFORM_DIR=$(PLATFORM_DIR) \
	    CLOCK_ODB=$(RESULTS)/$(CLOCK_STAGE).odb CLOCK_SDC=$(SYNTH_SDC) \
	    CLOCK_OUT=$(BUILD)/timing/clock_$(CLOCK_STAGE)_$$corner.txt \
	    $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/clock_report.tcl > $(BUILD)/timing/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/timing/clock_$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	    echo "$$corner:"; cat $(BUILD)/timing/clock_$(CLOCK_STAGE)_$$corner.txt; \
	 done

# Flat timing over both levels, from the netlists and parasitics that each
# level's whole sign-off run wrote, func mode, one corner a session
FLAT_TOP_DIR    ?= $(BUILD_ROOT)/signoff/$(DESIGN)
FLAT_BANK_DIR   ?= $(BUILD_ROOT)/signoff/$(BANK)
FLAT_DIR        := $(BUILD)/flat
BANK_MACRO_LIB_FILES := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(LIB_DIR)/$(macro).lib)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for corner in SS FF; do \
	    case $$corner in SS) libs="$(CORNER_LIBS_SS)";; FF) libs="$(CORNER_LIBS_FF)";; esac; \
	    FLAT_LIBS="$$libs $(MACRO_LIBS) $(BANK_MACRO_LIB_FILES)" FLAT_TOP=$(DESIGN) FLAT_BANK_CELL=$(BANK) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/parasitics/$$corner.spef \
	    FLAT_BANK_NETLIST=$(FLAT_BANK_DIR)/layout/final.v FLAT_BANK_SPEF=$(FLAT_BANK_DIR)/parasitics/$$corner.spef \
	    FLAT_SDC=$(SYNTH_SDC) FLAT_OUT=$(FLAT_DIR)/func_$$corner \
	    sta -no_splash -exit $(ROOT)/flow/scripts/flat_timing.tcl > $(FLAT_DIR)/func_$$corner.log 2>&1 \
	        || { tail -20 $(FLAT_DIR)/func_$$corner.log; exit 1; }; \
	    grep -q "^worst slack max" $(FLAT_DIR)/func_$$corner.summary \
	        || { echo "flat-timing: no slack in $(FLAT_DIR)/func_$$corner.summary"; exit 1; }; \
	    echo "$$corner: $$(grep -E '^(worst|tns)' $(FLAT_DIR)/func_$$corner.summary | tr '\n' ' ')"; \
	 done

# Routed timing of both levels at another period (the ECO revision's by
# default), from the same netlists and parasitics as flat-timing: the bank
# alone and the flat top, with WNS, TNS, failing ends and the worst path of
# each class
REVISION_PERIOD_PS ?= 943
REVISION_DIR    := $(BUILD)/timing_$(REVISION_PERIOD_PS)

revision-timing:
	@mkdir -p $(REVISION_DIR)
	@for corner in SS FF; do \
	    case $$corner in SS) libs="$(CORNER_LIBS_SS)";; FF) libs="$(CORNER_LIBS_FF)";; esac; \
	    for level in $(BANK) $(DESIGN); do \
	        if [ $$level = $(BANK) ]; then \
	            set -- FLAT_TOP=$(BANK) FLAT_TOP_NETLIST=$(FLAT_BANK_DIR)/layout/final.v \
	                FLAT_TOP_SPEF=$(FLAT_BANK_DIR)/parasitics/$$corner.spef FLAT_SDC=$(BANK_SDC); \
	        else \
	            set -- FLAT_TOP=$(DESIGN) FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/layout/final.v \
	                FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/parasitics/$$corner.spef FLAT_SDC=$(SYNTH_SDC) \
	                FLAT_BANK_CELL=$(BANK) FLAT_BANK_NETLIST=$(FLAT_BANK_DIR)/layout/final.v \
	                FLAT_BANK_SPEF=$(FLAT_BANK_DIR)/parasitics/$$corner.spef; \
	        fi; \
	        env "$$@" CLK_PERIOD_PS=$(REVISION_PERIOD_PS) FLAT_LIBS="$$libs $(MACRO_LIBS) $(BANK_MACRO_LIB_FILES)" \
	            FLAT_OUT=$(REVISION_DIR)/$${level}_$$corner \
	            sta -no_splash -exit $(ROOT)/flow/scripts/revision_timing.tcl > $(REVISION_DIR)/$${level}_$$corner.log 2>&1 \
	            || { tail -20 $(REVISION_DIR)/$${level}_$$corner.log; exit 1; }; \
	        grep -q "^setup failing_endpoints" $(REVISION_DIR)/$${level}_$$corner.summary \
	            || { echo "revision-timing: no summary in $(REVISION_DIR)/$${level}_$$corner.summary"; exit 1; }; \
	        echo "$$level $$corner: $$(tr '\n' ' ' < $(REVISION_DIR)/$${level}_$$corner.summary)"; \
	    done; \
	 done

# ---------------------------------------------------------------------------
# Checks, supply sources and pictures of the placed levels
# ---------------------------------------------------------------------------
TECH_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_DEF         := $(BUILD)/views/$(DESIGN)_place.def
BANK_DEF        := $(BUILD_ROOT)/$(BANK)/views/$(BANK)_place.def
BANK_MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK           := python3 $(ROOT)/flow/scripts/check_floorplan.py --pending $(ROOT)/signoff/pending \
                   --sync-first-stage '*_sync.stage1*'

# An ECO revision passes its base layouts as FROZEN_BANK_DEF and FROZEN_TOP_DEF
check-floorplan:
	@status=0; \
	$(CHECK) --design $(BANK) --def $(BANK_DEF) --config $(ROOT)/flow/$(BANK)/config.mk \
	    $(foreach lef,$(TECH_LEFS) $(BANK_MACRO_LEFS),--lef $(lef)) $(if $(FROZEN_BANK_DEF),--frozen $(FROZEN_BANK_DEF)) \
	    || status=1; \
	$(CHECK) --design $(DESIGN) --def $(TOP_DEF) --config $(ROOT)/flow/$(DESIGN)/config.mk \
	    $(foreach lef,$(TECH_LEFS) $(MACRO_LEFS),--lef $(lef)) $(if $(FROZEN_TOP_DEF),--frozen $(FROZEN_TOP_DEF)) \
	    || status=1; \
	exit $$status

# Offscreen pictures of the placed DEFs; cells show only in the close-up
STRETCH_AREA    := 300 0 620 52
pictures:
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DEF) PICTURE_PNG=$(BUILD)/pictures/$(DESIGN)_place.png \
	    PICTURE_LEFS="$(TECH_LEFS) $(MACRO_LEFS)" \
	    openroad -gui -no_init -no_splash -exit $(ROOT)/flow/scripts/picture.tcl > $(BUILD)/pictures/top.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DEF) PICTURE_PNG=$(BUILD)/pictures/$(DESIGN)_stretch.png \
	    PICTURE_LEFS="$(TECH_LEFS) $(MACRO_LEFS)" PICTURE_AREA="$(STRETCH_AREA)" \
	    openroad -gui -no_init -no_splash -exit $(ROOT)/flow/scripts/picture.tcl > $(BUILD)/pictures/stretch.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BANK_DEF) PICTURE_PNG=$(BUILD)/pictures/$(BANK)_place.png \
	    PICTURE_LEFS="$(TECH_LEFS) $(BANK_MACRO_LEFS)" PICTURE_WIDTH=800 \
	    openroad -gui -no_init -no_splash -exit $(ROOT)/flow/scripts/picture.tcl > $(BUILD)/pictures/bank.log 2>&1
	@ls $(BUILD)/pictures/*.png

# Sign-off supply sources, from the placed top's M7 straps
supply-sources:
	python3 $(ROOT)/flow/scripts/supply_sources.py --def $(TOP_DEF) --out $(BUILD)/supply_sources.toml

# The same from the routed top, for signoff/calvert_l2c.toml
final-sources:
	python3 $(ROOT)/flow/scripts/supply_sources.py --def $(FINAL_VIEWS).def --out $(BUILD)/supply_sources_final.toml

# East-west crossings of the strip against its free tracks, placed top
STRIP_DEF       ?= $(TOP_DEF)
strip-crossings:
	openroad -python -no_splash -exit $(ROOT)/flow/scripts/strip_crossings.py --def $(STRIP_DEF) \
	    --lef $(TECH_LEFS) $(MACRO_LEFS) --out $(BUILD)/strip_crossings.txt > $(BUILD)/strip_crossings.log 2>&1 \
	    || { tail -5 $(BUILD)/strip_crossings.log; exit 1; }
	@cat $(BUILD)/strip_crossings.txt
