# ===========================================================================
# 02_setup.tcl  Top wake round 2: setup on the patched paths
# ===========================================================================
# The patch's paths run from the MSHR ages to the sleep states, through the
# age compares of the start and the copied cones. The copied cells come at
# the sizes that synthesis chose without wires, so repair first works on
# them alone, with every start cell dont_touch, by sizing, buffering and
# cloning. Start cells that are left on failing paths then only take a
# faster threshold, which keeps their footprint and place.

source $::env(ECO_SCRIPTS)/round_start.tcl

set setup_margin 15

set start_cells {}
foreach inst [$block getInsts] {
  if {![string match eco_fn_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend start_cells [$inst getName]
  }
}
set_dont_touch [get_cells $start_cells]
source $::env(ECO_REPAIR_TCL)
repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
unset_dont_touch [get_cells $start_cells]

repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -verbose

source $::env(ECO_SCRIPTS)/round_end.tcl
