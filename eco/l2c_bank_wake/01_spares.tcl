# ===========================================================================
# 01_spares.tcl  Bank wake round 1: spare cell groups
# ===========================================================================

source $::env(ECO_SCRIPTS)/round_start.tcl

# Bank grid: a group in every 35 um square that holds logic
set spare_pitch 35
source $::env(ECO_SCRIPTS)/spares.tcl

source $::env(ECO_SCRIPTS)/round_end.tcl
