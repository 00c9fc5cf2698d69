# ===========================================================================
# eco.mk  1.06 GHz revision: ECO rounds on the routed levels
# ===========================================================================
# Included by the Makefile. The base levels are built by flow/flow.mk and
# flow/calvert_l2c.mk as they stand; the revision copies their routed
# databases into build/NAME_eco and never writes into the base folders.
# A stage holds the settings below that it uses as values, so an edit of
# this file alone reruns nothing.

ECO_PERIOD_PS   := 943
ECO_ROOT        := $(shell mkdir -p $(BUILD) && realpath $(BUILD))
ECO_STAGE       := python3 $(ROOT)/flow/scripts/stage.py

include $(ROOT)/tools/flow.mk

# ---------------------------------------------------------------------------
# Libraries: LVT and RVT as in the base, SLVT for the rounds' swaps
# ---------------------------------------------------------------------------
ECO_VTS         := LVT RVT SLVT
ECO_LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
ECO_RULES       := $(PLATFORM_DIR)/rcx_patterns.rules
ECO_LEFS        := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ECO_FILL_CELLS  := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# The kit's later FF RVT SIMPLE file shares a library name with the one
# that sign-off reads, so it is left out as in flow/flow.mk.
eco_cell_libs    = $(filter-out %_250407.lib.gz,$(foreach vt,$(ECO_VTS),$(sort $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))))

# Settings that every ECO call of the base flows gets
ECO_FLOW_ARGS    = CLK_PERIOD_PS=$(ECO_PERIOD_PS) VTS="$(ECO_VTS)" ASAP7_USE_VT="$(ECO_VTS)" FINISH_AFTER=rounds \
                   --eval 'rounds: ;'

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
BANK_ECO        := $(ECO_ROOT)/l2c_bank_eco
TOP_ECO         := $(ECO_ROOT)/calvert_l2c_eco
BANK_WAKE       := $(ECO_ROOT)/l2c_bank_wake
TOP_WAKE        := $(ECO_ROOT)/calvert_l2c_wake

ECO_BASE_l2c_bank        := $(ECO_ROOT)/l2c_bank
ECO_BUILD_l2c_bank       := $(BANK_ECO)
ECO_LAYERS_l2c_bank      := M2-M6
ECO_MACRO_LIBS_l2c_bank   = $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(ECO_LIB_DIR)/$(macro).lib)
ECO_ENV_l2c_bank         := SCAN_EN_FREE=1
ECO_NEEDS_l2c_bank       := eco-base-l2c_bank

ECO_BASE_calvert_l2c     := $(ECO_ROOT)/calvert_l2c
ECO_BUILD_calvert_l2c    := $(TOP_ECO)
ECO_LAYERS_calvert_l2c   := M2-M7
ECO_MACRO_LIBS_calvert_l2c = $(foreach macro,fakeregfile_64x64 fakeregfile_32x46,$(ECO_LIB_DIR)/$(macro).lib) \
                             $(TOP_ECO)/bank/l2c_bank_$(1).lib
ECO_ENV_calvert_l2c      :=
ECO_NEEDS_calvert_l2c    := eco-base-calvert_l2c eco-top-bank-views

# Early-wake revision: rounds on the 1.06 GHz revision's routed levels. The
# top's first round applies the functional patch of wake-patch.
ECO_BASE_l2c_bank_wake       := $(BANK_ECO)
ECO_BUILD_l2c_bank_wake      := $(BANK_WAKE)
ECO_LAYERS_l2c_bank_wake     := $(ECO_LAYERS_l2c_bank)
ECO_MACRO_LIBS_l2c_bank_wake  = $(call ECO_MACRO_LIBS_l2c_bank,$(1))
ECO_ENV_l2c_bank_wake        := $(ECO_ENV_l2c_bank)
ECO_NEEDS_l2c_bank_wake      := eco-bank
ECO_ROUND_INPUTS_l2c_bank_wake := $(ROOT)/eco/spares.tcl

ECO_BASE_calvert_l2c_wake    := $(TOP_ECO)
ECO_BUILD_calvert_l2c_wake   := $(TOP_WAKE)
ECO_LAYERS_calvert_l2c_wake  := $(ECO_LAYERS_calvert_l2c)
ECO_MACRO_LIBS_calvert_l2c_wake = $(foreach macro,fakeregfile_64x64 fakeregfile_32x46,$(ECO_LIB_DIR)/$(macro).lib) \
                                  $(TOP_WAKE)/bank/l2c_bank_$(1).lib
ECO_ENV_calvert_l2c_wake     := ECO_PATCH=$(TOP_WAKE)/patch/patch.tcl
ECO_NEEDS_calvert_l2c_wake   := eco-top wake-top-bank-views wake-patch
ECO_ROUND_INPUTS_calvert_l2c_wake := $(ROOT)/eco/spares.tcl $(TOP_WAKE)/patch/patch.tcl $(ROOT)/tools/eco_repair.tcl

ECO_DESIGN_l2c_bank          := l2c_bank
ECO_DESIGN_calvert_l2c       := calvert_l2c
ECO_DESIGN_l2c_bank_wake     := l2c_bank
ECO_DESIGN_calvert_l2c_wake  := calvert_l2c
ECO_LEVELS      := l2c_bank calvert_l2c l2c_bank_wake calvert_l2c_wake

# Round scripts of a level, in the order of their names
eco_rounds       = $(basename $(notdir $(sort $(wildcard $(ROOT)/eco/$(1)/*.tcl))))
eco_last         = $(or $(lastword $(call eco_rounds,$(1))),start)
eco_libs         = $(call eco_cell_libs,$(2)) $(call ECO_MACRO_LIBS_$(1),$(2))

# ---------------------------------------------------------------------------
# Extracted timing of one database of a level, SS and FF, functional mode
# ---------------------------------------------------------------------------
# $(1) level, $(2) database name under rounds/
define ECO_TIMING
$(foreach corner,SS FF,env CLK_PERIOD_PS=$(ECO_PERIOD_PS) REPORT_LIBS="$(call eco_libs,$(1),$(corner))" \
    REPORT_ODB=$(ECO_BUILD_$(1))/rounds/$(2).odb REPORT_SDC=$(ROOT)/constraints/$(ECO_DESIGN_$(1))_func.sdc \
    REPORT_RULES=$(ECO_RULES) REPORT_OUT=$(ECO_BUILD_$(1))/timing/$(2)_$(corner) \
    $(LAYOUT_EXE) -exit $(ROOT)/flow/scripts/report_routed.tcl \
    > $(ECO_BUILD_$(1))/timing/$(2)_$(corner).log 2>&1 \
    || { tail -20 $(ECO_BUILD_$(1))/timing/$(2)_$(corner).log; exit 1; };)
endef

# ---------------------------------------------------------------------------
# Start: the base's routed database, final DEF and floorplan, copied
# ---------------------------------------------------------------------------
# $(1) level
define ECO_START
eco-$(1)-start: $(ECO_NEEDS_$(1))
	@mkdir -p $(ECO_BUILD_$(1))/rounds $(ECO_BUILD_$(1))/timing
	@$(ECO_STAGE) $(ECO_BUILD_$(1))/stamps/start.sha256 \
	    --inputs $(ECO_BASE_$(1))/results/asap7/$(ECO_DESIGN_$(1))/base/5_route.odb $(ECO_BASE_$(1))/views/$(ECO_DESIGN_$(1))_final.def \
	             $(ECO_BASE_$(1))/floorplan/floorplan.mk $(ROOT)/flow/scripts/report_routed.tcl \
	             $(ROOT)/constraints/$(ECO_DESIGN_$(1))_func.sdc $(call eco_libs,$(1),SS) $(call eco_libs,$(1),FF) \
	    --values "$(ECO_PERIOD_PS)" "$(ECO_VTS)" "$(ECO_ENV_$(1))" \
	    --outputs $(ECO_BUILD_$(1))/rounds/start.odb $(ECO_BUILD_$(1))/rounds/start.def -- \
	    bash -c 'set -e; rm -rf $(ECO_BUILD_$(1))/floorplan; cp -r $(ECO_BASE_$(1))/floorplan $(ECO_BUILD_$(1))/floorplan; \
	             cp $(ECO_BASE_$(1))/results/asap7/$(ECO_DESIGN_$(1))/base/5_route.odb $(ECO_BUILD_$(1))/rounds/start.odb; \
	             cp $(ECO_BASE_$(1))/views/$(ECO_DESIGN_$(1))_final.def $(ECO_BUILD_$(1))/rounds/start.def; \
	             $(call ECO_TIMING,$(1),start)'
endef

# ---------------------------------------------------------------------------
# Rounds: each a stage that reruns when its script or input changes
# ---------------------------------------------------------------------------
# $(1) level, $(2) round, $(3) round before it
define ECO_ROUND
eco-$(1)-$(2): eco-$(1)-$(3)
	@mkdir -p $(ECO_BUILD_$(1))/reports/$(2)
	@$(ECO_STAGE) $(ECO_BUILD_$(1))/stamps/$(2).sha256 \
	    --inputs $(ECO_BUILD_$(1))/stamps/$(3).sha256 $(ROOT)/eco/$(1)/$(2).tcl \
	             $(ROOT)/eco/round_start.tcl $(ROOT)/eco/round_end.tcl $(ROOT)/eco/count_changes.py \
	             $(ROOT)/flow/scripts/check_vt_share.py $(ECO_ROUND_INPUTS_$(1)) \
	    --values "$(THREADS)" "$(ECO_LEFS)" "$(ECO_LAYERS_$(1))" "$(ECO_DONT_USE)" "$(ECO_FILL_CELLS)" \
	    --outputs $(foreach kind,odb def v sdc,$(ECO_BUILD_$(1))/rounds/$(2).$(kind)) -- \
	    bash -c 'set -e; \
	             env $(ECO_ENV_$(1)) CLK_PERIOD_PS=$(ECO_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	                 ECO_IN=$(ECO_BUILD_$(1))/rounds/$(3).odb ECO_SDC=$(ROOT)/constraints/$(ECO_DESIGN_$(1))_func.sdc \
	                 ECO_SLOW_LIBS="$(call eco_libs,$(1),SS)" ECO_FAST_LIBS="$(call eco_libs,$(1),FF)" \
	                 ECO_LEFS="$(ECO_LEFS)" ECO_RULES=$(ECO_RULES) ECO_LAYERS=$(ECO_LAYERS_$(1)) \
	                 ECO_DONT_USE="$(ECO_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	                 ECO_REPORTS=$(ECO_BUILD_$(1))/reports/$(2) ECO_SCRIPTS=$(ROOT)/eco ECO_REPAIR_TCL=$(ROOT)/tools/eco_repair.tcl \
	                 ECO_OUT=$(ECO_BUILD_$(1))/rounds/$(2).odb ECO_DEF_OUT=$(ECO_BUILD_$(1))/rounds/$(2).def \
	                 ECO_VERILOG_OUT=$(ECO_BUILD_$(1))/rounds/$(2).v ECO_SDC_OUT=$(ECO_BUILD_$(1))/rounds/$(2).sdc \
	                 $(LAYOUT_EXE) -threads $(THREADS) -exit $(ROOT)/eco/$(1)/$(2).tcl \
	                 > $(ECO_BUILD_$(1))/reports/$(2)/round.log 2>&1 \
	                 || { tail -30 $(ECO_BUILD_$(1))/reports/$(2)/round.log; exit 1; }; \
	             grep "^eco:" $(ECO_BUILD_$(1))/reports/$(2)/round.log; \
	             python3 $(ROOT)/eco/count_changes.py --label $(1)/$(2) --base $(ECO_BUILD_$(1))/rounds/start.def \
	                 --before $(ECO_BUILD_$(1))/rounds/$(3).def --after $(ECO_BUILD_$(1))/rounds/$(2).def; \
	             python3 $(ROOT)/flow/scripts/check_vt_share.py $(ECO_BUILD_$(1))/rounds/$(2).v; \
	             $(call ECO_TIMING,$(1),$(2))'
endef

# ---------------------------------------------------------------------------
# Last round as the routed database that the base flow's finish reads
# ---------------------------------------------------------------------------
# $(1) level
define ECO_ROUTED
eco-$(1)-rounds: eco-$(1)-$(call eco_last,$(1))
	@$(ECO_STAGE) $(ECO_BUILD_$(1))/stamps/rounds.sha256 \
	    --inputs $(ECO_BUILD_$(1))/stamps/$(call eco_last,$(1)).sha256 \
	    --values "$(call eco_rounds,$(1))" \
	    --outputs $(ECO_BUILD_$(1))/results/asap7/$(ECO_DESIGN_$(1))/base/5_route.odb $(ECO_BUILD_$(1))/results/asap7/$(ECO_DESIGN_$(1))/base/5_route.sdc -- \
	    bash -c 'set -e; mkdir -p $(ECO_BUILD_$(1))/results/asap7/$(ECO_DESIGN_$(1))/base; \
	             cp $(ECO_BUILD_$(1))/rounds/$(call eco_last,$(1)).odb $(ECO_BUILD_$(1))/results/asap7/$(ECO_DESIGN_$(1))/base/5_route.odb; \
	             if [ -f $(ECO_BUILD_$(1))/rounds/$(call eco_last,$(1)).sdc ]; then \
	                 cp $(ECO_BUILD_$(1))/rounds/$(call eco_last,$(1)).sdc $(ECO_BUILD_$(1))/results/asap7/$(ECO_DESIGN_$(1))/base/5_route.sdc; \
	             else cp $(ECO_BASE_$(1))/results/asap7/$(ECO_DESIGN_$(1))/base/5_route.sdc $(ECO_BUILD_$(1))/results/asap7/$(ECO_DESIGN_$(1))/base/5_route.sdc; fi'
endef

# Each round reads the database of the one before it, the first the start
eco_pairs        = $(filter-out %:,$(join $(addsuffix :,start $(call eco_rounds,$(1))),$(call eco_rounds,$(1))))

$(foreach level,$(ECO_LEVELS),\
  $(eval $(call ECO_START,$(level))) \
  $(foreach pair,$(call eco_pairs,$(level)),\
    $(eval $(call ECO_ROUND,$(level),$(lastword $(subst :, ,$(pair))),$(firstword $(subst :, ,$(pair)))))) \
  $(eval $(call ECO_ROUTED,$(level))))

# ---------------------------------------------------------------------------
# Base levels, built as the base revision builds them
# ---------------------------------------------------------------------------
# The period variable is cleared, so that the base is never built at 943 ps
eco-base-l2c_bank:
	env -u CLK_PERIOD_PS $(BANK_FLOW) finish

eco-base-calvert_l2c:
	env -u CLK_PERIOD_PS $(BANK_FLOW) views
	env -u CLK_PERIOD_PS $(TOP_FLOW) bank-views finish

# ---------------------------------------------------------------------------
# Revision of each level: rounds, finish and views
# ---------------------------------------------------------------------------
BANK_ECO_FLOW    = $(BANK_FLOW) BUILD=$(BANK_ECO) $(ECO_FLOW_ARGS)
BANK_ECO_RESULTS = $(BANK_ECO)/results/asap7/l2c_bank/base
TOP_ECO_FLOW     = $(TOP_FLOW) BUILD=$(TOP_ECO) BANK_ROUTED=$(BANK_ECO)/views BANK_RESULTS=$(BANK_ECO_RESULTS) \
                   ADDITIONAL_GDS=$(BANK_ECO_RESULTS)/6_final.gds $(ECO_FLOW_ARGS)

eco-bank: eco-l2c_bank-rounds
	$(BANK_ECO_FLOW) views

# The top's rounds time the banks by the revision's bank views
eco-top-bank-views: eco-bank
	$(TOP_ECO_FLOW) bank-views

eco-top: eco-calvert_l2c-rounds
	$(TOP_ECO_FLOW) views

eco: eco-bank eco-top

# ---------------------------------------------------------------------------
# Early-wake revision: spares in the bank, functional patch at the top
# ---------------------------------------------------------------------------
BANK_WAKE_FLOW   = $(BANK_FLOW) BUILD=$(BANK_WAKE) $(ECO_FLOW_ARGS)
BANK_WAKE_RESULTS = $(BANK_WAKE)/results/asap7/l2c_bank/base
TOP_WAKE_FLOW    = $(TOP_FLOW) BUILD=$(TOP_WAKE) BANK_ROUTED=$(BANK_WAKE)/views BANK_RESULTS=$(BANK_WAKE_RESULTS) \
                   ADDITIONAL_GDS=$(BANK_WAKE_RESULTS)/6_final.gds $(ECO_FLOW_ARGS)
WAKE_DEFINES    := L2C_REVISION=1
WAKE_SYNTH      := $(TOP_WAKE)/synth/calvert_l2c.v

wake-bank: eco-l2c_bank_wake-rounds
	$(BANK_WAKE_FLOW) views

wake-top-bank-views: wake-bank
	$(TOP_WAKE_FLOW) bank-views

# The changed RTL, synthesized as the base is but at the revision's period
wake-synth: wake-top-bank-views
	$(TOP_FLOW) BUILD=$(TOP_WAKE) BANK_ROUTED=$(BANK_WAKE)/views BANK_RESULTS=$(BANK_WAKE_RESULTS) \
	    CLK_PERIOD_PS=$(ECO_PERIOD_PS) RTL_DEFINES="$(WAKE_DEFINES)" synth

# Patch from the 1.06 GHz revision's final netlist to the synthesized one
wake-patch: wake-synth eco-top
	@mkdir -p $(TOP_WAKE)/patch
	@$(ECO_STAGE) $(TOP_WAKE)/stamps/patch.sha256 \
	    --inputs $(WAKE_SYNTH) $(TOP_ECO)/views/calvert_l2c_final.v $(TOP_ECO)/views/calvert_l2c_final.def \
	             $(ROOT)/flow/scripts/eco_patch.py $(call eco_cell_libs,SS) \
	    --outputs $(TOP_WAKE)/patch/patch.tcl $(TOP_WAKE)/patch/report.txt -- \
	    bash -c 'set -e; python3 $(ROOT)/flow/scripts/eco_patch.py --top calvert_l2c --new $(WAKE_SYNTH) \
	                 --old $(TOP_ECO)/views/calvert_l2c_final.v --def $(TOP_ECO)/views/calvert_l2c_final.def \
	                 --liberty $(call eco_cell_libs,SS) --work $(TOP_WAKE)/patch/work \
	                 --tcl $(TOP_WAKE)/patch/patch.tcl --report $(TOP_WAKE)/patch/report.txt \
	                 > $(TOP_WAKE)/patch/patch.log 2>&1 || { tail -20 $(TOP_WAKE)/patch/patch.log; exit 1; }; \
	             cat $(TOP_WAKE)/patch/patch.log'

wake-top: eco-calvert_l2c_wake-rounds
	$(TOP_WAKE_FLOW) views

wake: wake-bank wake-top

# Spare groups of both levels, with the tables for the integration notes
SPARE_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

wake-spares-check: wake
	python3 $(ROOT)/flow/scripts/check_spares.py --def $(BANK_WAKE)/views/l2c_bank_final.def \
	    $(foreach lef,$(SPARE_CELL_LEFS) $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef),--lef $(lef)) \
	    --pitch 35 --max-distance 35 --table $(BANK_WAKE)/spares.rst
	python3 $(ROOT)/flow/scripts/check_spares.py --def $(TOP_WAKE)/views/calvert_l2c_final.def \
	    $(foreach lef,$(SPARE_CELL_LEFS) $(foreach macro,fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_WAKE)/bank/l2c_bank.lef,--lef $(lef)) \
	    --pitch 50 --max-distance 50 --table $(TOP_WAKE)/spares.rst

# The top's [frozen] exceptions name exactly the cells that the patch removed
wake-except-check: wake-patch
	python3 $(ROOT)/flow/scripts/check_except.py $(ROOT)/signoff/calvert_l2c_wake.toml $(TOP_WAKE)/patch/report.txt

# Each bank round against the 1.06 GHz revision's final netlist, and each
# top round against the synthesized early-wake RTL
wake-equivalence: wake
	@for round in $(call eco_rounds,l2c_bank_wake); do \
	    $(BANK_FLOW) VTS="$(ECO_VTS)" RTL_FILES=$(BANK_ECO)/views/l2c_bank_final.v \
	        EQUIV_DIR=$(BANK_WAKE)/equivalence/$$round EQUIV_NETLIST=$(BANK_WAKE)/rounds/$$round.v \
	        $(FROZEN_PROOF) || exit 1; \
	done
	@for round in $(call eco_rounds,calvert_l2c_wake); do \
	    $(TOP_FLOW) VTS="$(ECO_VTS)" RTL_FILES=$(WAKE_SYNTH) SYNTH_STAGES=$(TOP_WAKE)/synth/stages \
	        BANK_VIEWS=$(TOP_WAKE)/bank EQUIV_DIR=$(TOP_WAKE)/equivalence/$$round \
	        EQUIV_NETLIST=$(TOP_WAKE)/rounds/$$round.v $(FROZEN_PROOF) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Timing of every round, proofs and sign-off of the revision
# ---------------------------------------------------------------------------
# Both modes of every early-wake database, setup at SS and hold at FF, four
# sessions side by side, into timing/modes of the level
WAKE_MODE_JOBS  := 4

wake-mode-timing: wake
	@for level in l2c_bank_wake calvert_l2c_wake; do \
	    case $$level in l2c_bank_wake) build=$(BANK_WAKE); design=l2c_bank; \
	                    slow="$(call eco_libs,l2c_bank_wake,SS)"; fast="$(call eco_libs,l2c_bank_wake,FF)";; \
	                    calvert_l2c_wake) build=$(TOP_WAKE); design=calvert_l2c; \
	                    slow="$(call eco_libs,calvert_l2c_wake,SS)"; fast="$(call eco_libs,calvert_l2c_wake,FF)";; esac; \
	    mkdir -p $$build/timing/modes; \
	    for stage in start $(call eco_rounds,l2c_bank_wake) $(call eco_rounds,calvert_l2c_wake); do \
	        [ -f $$build/rounds/$$stage.odb ] || continue; \
	        for mode in func shift; do for corner in SS FF; do \
	            case $$corner in SS) libs="$$slow";; FF) libs="$$fast";; esac; \
	            out=$$build/timing/modes/$${stage}_$${mode}_$$corner; \
	            env CLK_PERIOD_PS=$(ECO_PERIOD_PS) REPORT_LIBS="$$libs" REPORT_ODB=$$build/rounds/$$stage.odb \
	                REPORT_SDC=$(ROOT)/constraints/$${design}_$$mode.sdc REPORT_RULES=$(ECO_RULES) REPORT_OUT=$$out \
	                $(LAYOUT_EXE) -exit $(ROOT)/flow/scripts/report_routed.tcl > $$out.log 2>&1 & \
	            while [ $$(jobs -r | wc -l) -ge $(WAKE_MODE_JOBS) ]; do sleep 1; done; \
	        done; done; \
	    done; wait; \
	    for stage in start $(call eco_rounds,l2c_bank_wake) $(call eco_rounds,calvert_l2c_wake); do \
	        [ -f $$build/rounds/$$stage.odb ] || continue; \
	        for mode in func shift; do \
	            ss=$$build/timing/modes/$${stage}_$${mode}_SS.summary; ff=$$build/timing/modes/$${stage}_$${mode}_FF.summary; \
	            [ -f $$ss ] && [ -f $$ff ] || { echo "wake-mode-timing: $$level $$stage $$mode has no summary"; exit 1; }; \
	            printf '%-18s %-14s %-6s setup SS %s  hold FF %s\n' $$level $$stage $$mode \
	                "$$(grep -E '^(worst slack max|tns max)' $$ss | awk '{print $$NF}' | tr '\n' ' ')" \
	                "$$(grep -E '^(worst slack min|tns min)' $$ff | awk '{print $$NF}' | tr '\n' ' ')"; \
	        done; \
	    done; \
	done

eco-timing:
	@$(foreach level,$(ECO_LEVELS),$(foreach stage,start $(call eco_rounds,$(level)),$(foreach corner,SS FF,\
	    if [ -f $(ECO_BUILD_$(level))/timing/$(stage)_$(corner).summary ]; then \
	        printf '%-12s %-16s %s  %s\n' $(level) $(stage) $(corner) \
	            "$$(grep -E '^(worst|tns)' $(ECO_BUILD_$(level))/timing/$(stage)_$(corner).summary | tr '\n' ' ')"; \
	    fi;)))

# Each round's netlist against the base's final netlist, the frozen one,
# which stands in for the RTL as the reference
eco-equivalence-bank: eco-l2c_bank-rounds
	@for round in $(call eco_rounds,l2c_bank); do \
	    $(BANK_FLOW) VTS="$(ECO_VTS)" RTL_FILES=$(ECO_BASE_l2c_bank)/views/l2c_bank_final.v \
	        EQUIV_DIR=$(BANK_ECO)/equivalence/$$round EQUIV_NETLIST=$(BANK_ECO)/rounds/$$round.v \
	        $(FROZEN_PROOF) || exit 1; \
	done

eco-equivalence-top: eco-calvert_l2c-rounds
	@for round in $(call eco_rounds,calvert_l2c); do \
	    $(TOP_FLOW) VTS="$(ECO_VTS)" RTL_FILES=$(ECO_BASE_calvert_l2c)/views/calvert_l2c_final.v \
	        EQUIV_DIR=$(TOP_ECO)/equivalence/$$round EQUIV_NETLIST=$(TOP_ECO)/rounds/$$round.v \
	        $(FROZEN_PROOF) || exit 1; \
	done

eco-equivalence: eco-equivalence-bank eco-equivalence-top

eco-vt-check: eco
	python3 flow/scripts/check_vt_share.py $(BANK_ECO)/views/l2c_bank_final.v
	python3 flow/scripts/check_vt_share.py $(TOP_ECO)/views/calvert_l2c_final.v

eco-signoff: signoff-l2c_bank_eco signoff-calvert_l2c_eco
	$(MAKE) --no-print-directory eco-vt-check

.PHONY: wake wake-bank wake-top wake-top-bank-views wake-synth wake-patch wake-spares-check wake-equivalence wake-except-check wake-mode-timing
.PHONY: eco eco-bank eco-top eco-top-bank-views eco-timing eco-vt-check eco-equivalence eco-equivalence-bank eco-equivalence-top \
        eco-signoff eco-base-l2c_bank eco-base-calvert_l2c \
        $(foreach level,$(ECO_LEVELS),eco-$(level)-start eco-$(level)-rounds \
            $(foreach round,$(call eco_rounds,$(level)),eco-$(level)-$(round)))
