# ===========================================================================
# config.mk  Top-level layout settings
# ===========================================================================
# Read by flow/calvert_l2c.mk and by the stock flow's Makefile, which it gets
# as DESIGN_CONFIG with FLOW_ROOT, FLOORPLAN_DIR and WORK_HOME set.

export DESIGN_NAME           = calvert_l2c
export PLATFORM              = asap7
DESIGN_KIND                  = top

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
MACROS                       = fakeregfile_64x64 fakeregfile_32x46
BANK_VIEWS                   = $(WORK_HOME)/bank
export ASAP7_USE_VT          = LVT RVT
export CORNER                = WC
export ADDITIONAL_LEFS       = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BANK_VIEWS)/l2c_bank.lef
export ADDITIONAL_LIBS       = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(BANK_VIEWS)/l2c_bank_SS.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export VERILOG_FILES         = $(SYNTH_NETLIST_FILES)
export SDC_FILE              = $(FLOW_ROOT)/constraints/calvert_l2c_func.sdc
# Setup is timed with scan_en at 0. The scan ports' paths are gated by
# scan_en, so with it free they would be timed against the functional budgets.

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
-include $(FLOORPLAN_DIR)/floorplan.mk
export POST_FLOORPLAN_TCL    = $(FLOW_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_GATE            = scan_en
export MACRO_PLACEMENT_TCL   = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS        = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACE_HALO      = 2.16 2.16
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 2.16
export PDN_TCL               = $(FLOW_ROOT)/flow/calvert_l2c/pdn.tcl

# Routing to M7, the banks below M7 only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Every pin is fixed at the floorplan, so the stock flow skips its first
# placement, and the chains are stitched after the timing-driven one.
export SCAN_CHAINS           = clk:32-43 reg_clk:44
export SCAN_MAX_LENGTH       = 500
export SCAN_NOT_LAST         = *_sync.stage1*
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_ROOT)/flow/calvert_l2c/repair.tcl
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
