# ===========================================================================
# 03_spares.tcl  Top wake round 3: spare cell groups
# ===========================================================================

source $::env(ECO_SCRIPTS)/round_start.tcl

# Top grid: a group in every 50 um square that holds logic
set spare_pitch 50
source $::env(ECO_SCRIPTS)/spares.tcl

source $::env(ECO_SCRIPTS)/round_end.tcl
