# ===========================================================================
# picture.tcl  PNG of a placed DEF
# ===========================================================================
# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -exit picture.tcl, with
# PICTURE_LEFS (technology LEF first), PICTURE_DEF and PICTURE_PNG set, and
# PICTURE_WIDTH (pixels) and PICTURE_AREA (um) if wanted.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid hides the cells at this scale
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
# Without an area, a fresh offscreen session has no window size to draw
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
save_image -area $area -width $width $::env(PICTURE_PNG)
