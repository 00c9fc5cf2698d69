# ===========================================================================
# Makefile  Calvert-L2C build, checks and sign-off
# ===========================================================================

SHELL           := /bin/bash
ROOT            := $(abspath .)
BUILD           := $(ROOT)/build
LEVELS          := l2c_bank calvert_l2c
SIGNOFF_CORES   ?= 8
PLATFORM_DIR    := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

BANK_FLOW        = $(MAKE) --no-print-directory -f flow/flow.mk DESIGN=l2c_bank
TOP_FLOW         = $(MAKE) --no-print-directory -f flow/calvert_l2c.mk

include mk/model.mk

.PHONY: all ci test unit bench pytest function-check bank-place top-synth handoff handoff-timing \
        equivalence equivalence-frozen early floorplan-check-bank place layout views \
        scan-check fourstate vt-check mutant-proofs signoff clean layout-sums layout-sums-check \
        signoff-l2c_bank signoff-calvert_l2c signoff-l2c_bank_eco signoff-calvert_l2c_eco \
        floorplan-check-top flat-timing-base flat-timing-eco

all: layout

# ---------------------------------------------------------------------------
# Simulation and own tests
# ---------------------------------------------------------------------------
unit:
	bash tests/unit/run_reg_port.sh
	bash tests/unit/run_bank_smoke.sh
	bash tests/unit/run_top_smoke.sh

bench:
	bash tests/run_bench.sh

pytest:
	python3 -m pytest -q tests model/tests

# Both four-state cases run, and either one failing fails the target
fourstate:
	@status=0; \
	bash tests/fourstate/run.sh rtl || status=1; \
	FOURSTATE_CASE=reg_clk_still bash tests/fourstate/run.sh rtl_reg_clk_still || status=1; \
	exit $$status

test: pytest unit bench fourstate

# Proofs of no effect for surviving mutants, each with its seeded cases
mutant-proofs:
	python3 tests/proofs/run_proofs.py --out $(BUILD)/proofs

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
bank-place:
	$(BANK_FLOW) place

# CI synthesizes the top on views of the placed bank, to stay short
top-synth: bank-place
	$(TOP_FLOW) BANK_STAGE=placed bank-views synth

place: bank-place
	$(TOP_FLOW) bank-views place

layout:
	$(BANK_FLOW) views
	$(TOP_FLOW) bank-views views

views: layout

# Hand-off views of the slice for chip integration, with their sums
HANDOFF         := $(BUILD)/handoff

# One revision's views: $(1) folder, $(2) top build, $(3) bank build,
# $(4) core clock period in ps, $(5) the top's flow command, $(6) the
# revision's name. The hand-off SDCs are written from the design SDCs and
# the references that the routed top resolves (flow/scripts/handoff_sdc.py).
HANDOFF_WORK    := $(BUILD)/handoff_work

define HANDOFF_REVISION
mkdir -p $(HANDOFF)/$(1)
cp $(2)/results/asap7/calvert_l2c/base/6_final.gds $(HANDOFF)/$(1)/calvert_l2c.gds
cp $(2)/views/calvert_l2c.lef $(2)/views/calvert_l2c_final.v $(2)/views/calvert_l2c_final.def $(HANDOFF)/$(1)/
cp $(foreach corner,SS TT FF,$(2)/views/calvert_l2c_$(corner).lib $(2)/views/calvert_l2c_$(corner).spef) $(HANDOFF)/$(1)/
cp $(3)/results/asap7/l2c_bank/base/6_final.gds $(HANDOFF)/$(1)/l2c_bank.gds
cp $(3)/views/l2c_bank.lef $(3)/views/l2c_bank_final.v $(HANDOFF)/$(1)/
cp $(foreach corner,SS TT FF,$(3)/views/l2c_bank_$(corner).lib $(3)/views/l2c_bank_$(corner).spef) $(HANDOFF)/$(1)/
$(5) handoff-resolve HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_PERIOD=$(4)
$(foreach mode,func shift,python3 flow/scripts/handoff_sdc.py write --sdc constraints/calvert_l2c_$(mode).sdc \
    --period $(4) --revision "$(6)" --out $(HANDOFF)/$(1)/calvert_l2c_$(mode).sdc \
    --resolved $(foreach corner,SS TT FF,$(HANDOFF_WORK)/$(1)/$(mode)_$(corner));)
endef

# Hand-off views of the three revisions, the base at 1.02 GHz, the ECO
# revision and the early-wake revision at 1.06 GHz, with the ID register's
# value and their sums. No hand-off SDC may source a file or read the
# environment.
HANDOFF_REVISIONS := base_1p02ghz eco_1p06ghz wake_1p06ghz

handoff: layout eco wake
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(call HANDOFF_REVISION,base_1p02ghz,build/calvert_l2c,build/l2c_bank,980,$(TOP_FLOW),base (1.02 GHz))
	$(call HANDOFF_REVISION,eco_1p06ghz,build/calvert_l2c_eco,build/l2c_bank_eco,943,$(TOP_ECO_FLOW),ECO (1.06 GHz))
	$(call HANDOFF_REVISION,wake_1p06ghz,build/calvert_l2c_wake,build/l2c_bank_wake,943,$(TOP_WAKE_FLOW),early-wake (1.06 GHz))
	printf 'ID 0x4C320018\nREVISION 0\n' > $(HANDOFF)/base_1p02ghz/id.txt
	printf 'ID 0x4C320018\nREVISION 0\n' > $(HANDOFF)/eco_1p06ghz/id.txt
	printf 'ID 0x4C320118\nREVISION 1\n' > $(HANDOFF)/wake_1p06ghz/id.txt
	python3 flow/scripts/handoff_sdc.py check $(HANDOFF)/*/*.sdc
	cd $(HANDOFF) && sha256sum */* > MANIFEST.sha256

# Sums of the layout files of every level and revision that repeat byte for
# byte (DEF, netlists, Liberty, LEF, parasitics and view SDCs). The GDS is
# left out because its writer stamps the time; flow/scripts/gds_same.py
# compares it. LAYOUT_SUMS names a list to check the build against.
LAYOUT_LEVELS   := l2c_bank calvert_l2c l2c_bank_eco calvert_l2c_eco l2c_bank_wake calvert_l2c_wake
LAYOUT_SUMS     ?= runs/release_1_1_layout.sha256

layout-sums: layout eco wake
	cd $(BUILD) && sha256sum $(foreach level,$(LAYOUT_LEVELS),$(foreach kind,def v lib lef spef sdc,\
	    $(level)/views/*.$(kind))) > layout.sha256
	@echo "layout-sums: $$(wc -l < $(BUILD)/layout.sha256) files in $(BUILD)/layout.sha256"

layout-sums-check:
	cd $(BUILD) && sha256sum --check --quiet $(abspath $(LAYOUT_SUMS))
	@echo "layout-sums-check: every file of $(LAYOUT_SUMS) repeats byte for byte"

# Each revision's hand-off folder alone in fresh timing sessions, of the
# flow's timing engine and of OpenSTA, both modes at SS and FF, against the
# flow's timing of the same layout (the folders of make handoff)
HANDOFF_READ    := $(BUILD)/handoff_read

handoff-timing:
	@rm -rf $(HANDOFF_READ)
	$(TOP_FLOW) handoff-read VTS="LVT RVT SLVT" HANDOFF=$(HANDOFF) HANDOFF_READ=$(HANDOFF_READ) \
	    HANDOFF_REVISIONS="$(HANDOFF_REVISIONS)"
	python3 flow/scripts/handoff_compare.py --read $(HANDOFF_READ) --flow $(HANDOFF_WORK) \
	    --handoff $(HANDOFF) --revisions $(HANDOFF_REVISIONS) --out $(HANDOFF_READ)/summary.txt

equivalence:
	$(BANK_FLOW) equivalence

# RTL of this checkout against the netlists synthesized from commit FROZEN.
# Both trees are synthesized as CI does (top on the placed bank), in real
# folders, because the equivalence checker refuses links.
FROZEN_DIR       = $(shell realpath $(BUILD))/frozen
FROZEN_ROOT      = $(FROZEN_DIR)/source
FROZEN_PROOF     = --eval='frozen-proof: ; $$(EQUIV_COMMAND)' frozen-proof

equivalence-frozen:
	@test -n "$(FROZEN)" || { echo "equivalence-frozen: FROZEN must name the commit of the frozen netlists"; exit 1; }
	$(MAKE) --no-print-directory top-synth
	rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_ROOT)
	git archive $(FROZEN) | tar -x -C $(FROZEN_ROOT)
	$(MAKE) --no-print-directory -C $(FROZEN_ROOT) -f flow/flow.mk DESIGN=l2c_bank place
	$(MAKE) --no-print-directory -C $(FROZEN_ROOT) -f flow/calvert_l2c.mk BANK_STAGE=placed bank-views synth
	@for level in $(LEVELS); do \
	    if cmp -s $(FROZEN_ROOT)/build/$$level/synth/$$level.v build/$$level/synth/$$level.v; then \
	        echo "equivalence-frozen: $$level netlist byte-identical to that of $(FROZEN)"; \
	    else \
	        echo "equivalence-frozen: $$level netlist differs from that of $(FROZEN)"; \
	    fi; \
	done
	$(BANK_FLOW) EQUIV_DIR=$(FROZEN_DIR)/l2c_bank SYNTH_STAGES=$(FROZEN_ROOT)/build/l2c_bank/synth/stages \
	    EQUIV_NETLIST=$(FROZEN_ROOT)/build/l2c_bank/synth/l2c_bank.v $(FROZEN_PROOF)
	$(TOP_FLOW) EQUIV_DIR=$(FROZEN_DIR)/calvert_l2c SYNTH_STAGES=$(FROZEN_ROOT)/build/calvert_l2c/synth/stages \
	    EQUIV_NETLIST=$(FROZEN_ROOT)/build/calvert_l2c/synth/calvert_l2c.v $(FROZEN_PROOF)

# ---------------------------------------------------------------------------
# Checks that every landing runs
# ---------------------------------------------------------------------------
function-check:
	@for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	        --out $(BUILD)/signoff-ci/$$level-function || exit 1; \
	done

early: bank-place top-synth
	signoff run signoff/l2c_bank.toml -j $(SIGNOFF_CORES) \
	    --early build/l2c_bank/views/l2c_bank_place.def \
	    --out $(BUILD)/signoff-ci/l2c_bank-early
	signoff run signoff/calvert_l2c.toml -j $(SIGNOFF_CORES) \
	    --early build/calvert_l2c/synth/calvert_l2c.v \
	    --out $(BUILD)/signoff-ci/calvert_l2c-early

floorplan-check-bank: bank-place
	python3 flow/scripts/check_floorplan.py --design l2c_bank \
	    --def build/l2c_bank/views/l2c_bank_place.def --config flow/l2c_bank/config.mk \
	    $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
	        asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x32 fakeram7_64x256, \
	        --lef $(PLATFORM_DIR)/lef/$(lef).lef) \
	    --sync-first-stage '*_sync.stage1*' --pending signoff/pending

ci: pytest function-check
	$(BANK_FLOW) ci-place
	$(MAKE) --no-print-directory equivalence floorplan-check-bank early

# ---------------------------------------------------------------------------
# Own checks on the layout
# ---------------------------------------------------------------------------
scan-check:
	bash tests/scan/run.sh l2c_bank_final --top l2c_bank \
	    --netlist build/l2c_bank/views/l2c_bank_final.v
	bash tests/scan/run.sh calvert_l2c_final --top calvert_l2c \
	    --netlist build/calvert_l2c/views/calvert_l2c_final.v \
	    --netlist build/l2c_bank/views/l2c_bank_final.v

vt-check:
	python3 flow/scripts/check_vt_share.py build/l2c_bank/views/l2c_bank_final.v
	python3 flow/scripts/check_vt_share.py build/calvert_l2c/views/calvert_l2c_final.v

# ---------------------------------------------------------------------------
# Sign-off of every level
# ---------------------------------------------------------------------------
# RELEASE=1 applies the release bars to all four configurations. Every step
# runs even after one fails, so that one run lists all misses, and the target
# fails at the end.
SIGNOFF_ARGS     = -j $(SIGNOFF_CORES) $(if $(RELEASE),--release)
ECO_FLAT_DIR    := $(BUILD)/calvert_l2c_eco/timing_flat_943
WAKE_FLAT_DIR   := $(BUILD)/calvert_l2c_wake/timing_flat_943
SIGNOFF_STEPS   := signoff-l2c_bank signoff-calvert_l2c scan-check fourstate vt-check \
                   floorplan-check-top flat-timing-base \
                   signoff-l2c_bank_eco signoff-calvert_l2c_eco eco-vt-check eco-equivalence flat-timing-eco \
                   signoff-l2c_bank_wake wake-except-check signoff-calvert_l2c_wake wake-scan-check wake-fourstate wake-vt-check \
                   wake-floorplan-check wake-spares-check wake-equivalence flat-timing-wake

signoff: layout eco wake
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "=== $$step failed"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "=== every sign-off step passed"; \
	exit $$status

signoff-l2c_bank signoff-calvert_l2c: layout
	signoff run signoff/$(patsubst signoff-%,%,$@).toml $(SIGNOFF_ARGS)

signoff-l2c_bank_eco signoff-calvert_l2c_eco: eco
	signoff run signoff/$(patsubst signoff-%,%,$@).toml $(SIGNOFF_ARGS)

signoff-l2c_bank_wake signoff-calvert_l2c_wake: wake
	signoff run signoff/$(patsubst signoff-%,%,$@).toml $(SIGNOFF_ARGS)

floorplan-check-top:
	$(TOP_FLOW) check-floorplan

# Flat timing of both levels, the base at 980 ps and the ECO revision at 943
flat-timing-base:
	$(TOP_FLOW) flat-timing
	python3 flow/scripts/timing_met.py $(foreach corner,SS FF,$(BUILD)/calvert_l2c/flat/func_$(corner).summary)

flat-timing-eco:
	$(TOP_FLOW) revision-timing VTS="LVT RVT SLVT" FLAT_TOP_DIR=$(BUILD)/signoff/calvert_l2c_eco \
	    FLAT_BANK_DIR=$(BUILD)/signoff/l2c_bank_eco REVISION_DIR=$(ECO_FLAT_DIR)
	python3 flow/scripts/timing_met.py \
	    $(foreach level,l2c_bank calvert_l2c,$(foreach corner,SS FF,$(ECO_FLAT_DIR)/$(level)_$(corner).summary))

# Early-wake revision: flat timing at 943 ps, scan shift, four-state reset,
# threshold share, floorplan against the 1.06 GHz revision, spare cells
flat-timing-wake:
	$(TOP_FLOW) revision-timing VTS="LVT RVT SLVT" FLAT_TOP_DIR=$(BUILD)/signoff/calvert_l2c_wake \
	    FLAT_BANK_DIR=$(BUILD)/signoff/l2c_bank_wake REVISION_DIR=$(WAKE_FLAT_DIR)
	python3 flow/scripts/timing_met.py \
	    $(foreach level,l2c_bank calvert_l2c,$(foreach corner,SS FF,$(WAKE_FLAT_DIR)/$(level)_$(corner).summary))

wake-scan-check:
	bash tests/scan/run.sh l2c_bank_wake_final --top l2c_bank \
	    --netlist build/l2c_bank_wake/views/l2c_bank_final.v
	bash tests/scan/run.sh calvert_l2c_wake_final --top calvert_l2c \
	    --netlist build/calvert_l2c_wake/views/calvert_l2c_final.v \
	    --netlist build/l2c_bank_wake/views/l2c_bank_final.v

wake-fourstate:
	@status=0; \
	FOURSTATE_DEFINES="$(WAKE_DEFINES)" bash tests/fourstate/run.sh rtl_wake || status=1; \
	FOURSTATE_DEFINES="$(WAKE_DEFINES)" FOURSTATE_CASE=reg_clk_still \
	    bash tests/fourstate/run.sh rtl_wake_reg_clk_still || status=1; \
	exit $$status

wake-vt-check:
	python3 flow/scripts/check_vt_share.py build/l2c_bank_wake/views/l2c_bank_final.v
	python3 flow/scripts/check_vt_share.py build/calvert_l2c_wake/views/calvert_l2c_final.v

wake-floorplan-check:
	$(TOP_FLOW) check-floorplan BUILD=$(BUILD)/calvert_l2c_wake \
	    TOP_DEF=$(BUILD)/calvert_l2c_wake/views/calvert_l2c_final.def \
	    BANK_DEF=$(BUILD)/l2c_bank_wake/views/l2c_bank_final.def \
	    FROZEN_TOP_DEF=$(BUILD)/calvert_l2c_eco/views/calvert_l2c_final.def \
	    FROZEN_BANK_DEF=$(BUILD)/l2c_bank_eco/views/l2c_bank_final.def

clean:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------------------
# 1.06 GHz revision by ECO rounds (eco/README.rst)
# ---------------------------------------------------------------------------
include eco/eco.mk
