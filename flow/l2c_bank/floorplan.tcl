# ===========================================================================
# floorplan.tcl  Bank floorplan hook: scan flip-flops
# ===========================================================================

source $::env(FLOW_ROOT)/flow/scripts/scan_swap.tcl
