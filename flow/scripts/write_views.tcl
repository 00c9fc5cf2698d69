# ===========================================================================
# write_views.tcl  DEF and netlist of a saved stage
# ===========================================================================
# VIEW_ODB names the database, VIEW_OUT the path of the views without suffix.

read_db $::env(VIEW_ODB)

write_def $::env(VIEW_OUT).def

# Physical cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_OUT).v
