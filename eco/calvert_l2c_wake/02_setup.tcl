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
array set start_place {}
foreach inst [$block getInsts] {
  if {![string match eco_fn_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend start_cells [$inst getName]
    set start_place([$inst getName]) [list [$inst getLocation] [$inst getOrient]]
  }
}
set_dont_touch [get_cells $start_cells]
source $::env(ECO_REPAIR_TCL)
repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
unset_dont_touch [get_cells $start_cells]

repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -verbose

# The repair legalizes as it goes and shifted a start cell by one site that
# it had swapped and swapped back. Start cells go back to their places, and
# round_end.tcl legalizes the new cells around them.
set restored 0
foreach name $start_cells {
  set inst [$block findInst $name]
  lassign $start_place($name) location orient
  if {[$inst getLocation] ne $location} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
}
puts "eco: $restored start cells put back in their places"

source $::env(ECO_SCRIPTS)/round_end.tcl

# Every start cell must stand where it stood
set moved {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $start_place($name) 0]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco: [llength $moved] start cells moved or went: [lrange $moved 0 9]"
}
