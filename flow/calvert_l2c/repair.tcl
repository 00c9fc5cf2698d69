# ===========================================================================
# repair.tcl  Setup repair of the placed top
# ===========================================================================
# The stock flow repairs setup only after the clock tree. The top repairs
# once after sizing as well, so that its placed slack is that of repaired
# logic; detailed placement then legalizes the changes.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
