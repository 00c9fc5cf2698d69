# ===========================================================================
# calvert_l2c.mk  Top-level stages, bank views and checks
# ===========================================================================
# make -f flow/calvert_l2c.mk place
#
# The top is built with the bank as a hardened macro. Its abstract and
# timing views come from the bank's placed database, so the top's stages run
# again whenever those views change.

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
BANK_RESULTS    := $(BUILD_ROOT)/$(BANK)/results/asap7/$(BANK)/base
BANK_ODB        := $(BANK_RESULTS)/3_place.odb
BANK_SDC        := $(ROOT)/constraints/$(BANK)_func.sdc
BANK_VIEWS      := $(BUILD)/bank
BANK_LEF        := $(BANK_VIEWS)/$(BANK).lef
BANK_MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(LIB_DIR)/$(macro).lib)
VIEW_CORNERS    := SS TT FF
CORNER_LIBS_SS  := $(SLOW_CELL_LIBS)
CORNER_LIBS_TT  := $(foreach vt,$(VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
CORNER_LIBS_FF  := $(foreach vt,$(VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))

MACRO_LEFS      += $(BANK_LEF)
SYNTH_LIBS      += $(BANK_VIEWS)/$(BANK)_SS.lib
FLOW_SETTINGS   += $(BANK_LEF) $(BANK_VIEWS)/$(BANK)_SS.lib $(TOP_ROOT)/flow/calvert_l2c.mk

# One session a corner, from an SDC without its driving cells
define VIEW_COMMAND
env THREADS=$(THREADS) SCAN_EN_FREE=1 PLATFORM_DIR=$(PLATFORM_DIR) \
    VIEW_LIBS="$(CORNER_LIBS_$(1)) $(BANK_MACRO_LIBS)" VIEW_ODB=$(BANK_ODB) \
    VIEW_SDC=$(BANK_VIEWS)/$(BANK)_views.sdc VIEW_LIB_NAME=$(BANK)_$(1) \
    VIEW_LIB_OUT=$(BANK_VIEWS)/$(BANK)_$(1).lib $(if $(filter SS,$(1)),VIEW_LEF_OUT=$(BANK_LEF)) \
    $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/block_views.tcl > $(BANK_VIEWS)/$(1).log 2>&1 \
    || { tail -20 $(BANK_VIEWS)/$(1).log; exit 1; }
endef

.PHONY: bank-views check-floorplan pictures supply-sources

bank-views:
	@mkdir -p $(BANK_VIEWS)
	@$(STAGE) $(STAMPS)/bank_views.sha256 \
	    --inputs $(BANK_ODB) $(BANK_SDC) $(ROOT)/flow/scripts/block_views.tcl $(TOP_ROOT)/flow/calvert_l2c.mk \
	    --values "$(VIEW_CORNERS)" "$(VTS)" \
	    --outputs $(BANK_LEF) $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/$(BANK)_$(corner).lib) -- \
	    bash -c 'set -e; sed "/^set_driving_cell/d" $(BANK_SDC) > $(BANK_VIEWS)/$(BANK)_views.sdc; \
	             ! grep -q set_driving_cell $(BANK_VIEWS)/$(BANK)_views.sdc; \
	             $(foreach corner,$(VIEW_CORNERS),$(call VIEW_COMMAND,$(corner));)'

synth: bank-views

# ---------------------------------------------------------------------------
# Checks, supply sources and pictures of the placed levels
# ---------------------------------------------------------------------------
TECH_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_DEF         := $(BUILD)/views/$(DESIGN)_place.def
BANK_DEF        := $(BUILD_ROOT)/$(BANK)/views/$(BANK)_place.def
BANK_MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK           := python3 $(ROOT)/flow/scripts/check_floorplan.py

check-floorplan:
	@status=0; \
	FLOORPLAN_DIR=$(BUILD_ROOT)/$(BANK)/floorplan \
	    $(CHECK) --design $(BANK) --def $(BANK_DEF) --config $(ROOT)/flow/$(BANK)/config.mk \
	    $(foreach lef,$(TECH_LEFS) $(BANK_MACRO_LEFS),--lef $(lef)) --sync-first-stage '*_sync.stage1*' \
	    || status=1; \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) WORK_HOME=$(BUILD) \
	    $(CHECK) --design $(DESIGN) --def $(TOP_DEF) --config $(ROOT)/flow/$(DESIGN)/config.mk \
	    $(foreach lef,$(TECH_LEFS) $(MACRO_LEFS),--lef $(lef)) --sync-first-stage '*_sync.stage1*' \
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
