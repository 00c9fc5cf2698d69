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

# Slow and fast corners from synthesis on. The SRAMs have one view for both;
# the banks have a view a corner.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
                               $(BANK_VIEWS)/l2c_bank_SS.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
                               $(BANK_VIEWS)/l2c_bank_FF.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export VERILOG_FILES         = $(SYNTH_NETLIST_FILES)
export SDC_FILE              = $(FLOW_ROOT)/constraints/calvert_l2c_func.sdc
# Setup is timed with scan_en at 0. The scan ports' paths are gated by
# scan_en, so with it free they would be timed against the functional budgets.
# The clock-tree hook reads both modes' SDCs again, when SDC_FILE is unset.
export TOP_SDC               = $(SDC_FILE)
export TOP_SHIFT_SDC         = $(FLOW_ROOT)/constraints/calvert_l2c_shift.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
-include $(FLOORPLAN_DIR)/floorplan.mk

# The strip is 280 rows (75.6 um). In the stretch 1,876 nets cross the
# worst SRAM column, which leaves M2 and M4 free only beside the SRAM, and
# they need 70.3 um (plan, Section 8.2, make strip-crossings).
export FLOORPLAN_STRIP_ROWS  = 280
export POST_FLOORPLAN_TCL    = $(FLOW_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_GATE             = scan_en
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
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/tools/place_ports.tcl
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The SRAMs' clock pins leave the clock net while the tree is built and are
# then hung on leaf nets of the register tree. Left on, they form a macro
# tree with the banks' clock pins and are clocked well before the registers.
export PRE_CTS_TCL           = $(FLOW_ROOT)/flow/calvert_l2c/cts_pre.tcl
export POST_CTS_TCL          = $(FLOW_ROOT)/flow/calvert_l2c/cts_post.tcl
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS              = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 15

# Hold margin on top of HOLD_SLACK_MARGIN at the SRAMs' inputs, in ps
export SRAM_HOLD_MARGIN      = 20

# ---------------------------------------------------------------------------
# Routing and GDS
# ---------------------------------------------------------------------------
# Setup and hold are repaired once more on extracted wires after detailed
# routing, because on the same routes the global-route estimate read -188 ps
# and extraction -78 ps (top-route-1, trial A). The stage drops the flow's
# own margins and barred cells, so the hook gets copies of them. It aims
# 10 ps past zero, since sign-off read 7 ps less setup slack than the
# flow's own extraction (top-signoff-1).
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_ROOT)/flow/calvert_l2c/grt_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/calvert_l2c/route_post.tcl
export ROUTE_REPAIR_TCL     = $(FLOW_ROOT)/tools/route_repair.tcl
export ROUTE_EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export ROUTE_DONT_USE        = $(DONT_USE_CELLS)
export ROUTE_SETUP_MARGIN    = 10
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)

# The banks' layout comes from their own GDS. The fakeregfile SRAMs have none.
export ADDITIONAL_GDS        = $(WORK_HOME)/../l2c_bank/results/asap7/l2c_bank/base/6_final.gds
export GDS_ALLOW_EMPTY       = fake.*
