# ===========================================================================
# pre_floorplan.tcl  Bank floorplan hook: barred cells
# ===========================================================================
# The stock floorplan step resizes before any step bars cells, so the
# barred list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)
