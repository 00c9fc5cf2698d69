# ===========================================================================
# eco_repair.tcl  laypnr settings for the early-wake setup round
# ===========================================================================
# Sourced by eco/calvert_l2c_wake/02_setup.tcl. laypnr's repair weighs area
# against slack and stopped 42 ps short, with rows it took back as costing
# more area than the slack was worth. The patch is a few hundred cells on a
# strip with eight times their area free, so area is given a low price and
# the repair works at high effort.

set_opt_config -area_per_period 30 -effort high
