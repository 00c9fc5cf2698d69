# ===========================================================================
# cts_post.tcl  Bank clock tree hook: port budgets and repair
# ===========================================================================

# Port budgets count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
