# ===========================================================================
# timing_view.tcl  Liberty view and abstract of a routed block
# ===========================================================================
# VIEW_LIBS, VIEW_ODB, VIEW_SDC, VIEW_RULES, VIEW_SPEF, VIEW_LIB_NAME and
# VIEW_LIB_OUT come from the environment, and VIEW_LEF_OUT when the abstract
# is wanted too. A session holds one corner: with several loaded, every view
# gets the slow corner's clock-to-output, which hides hold misses at the top.

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# Routed clocks, so the budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Timing sees the extraction once it is read back
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
read_spef  $::env(VIEW_SPEF)

# Summary of the corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(VIEW_LIB_NAME) $::env(VIEW_LIB_OUT)

if {[info exists ::env(VIEW_LEF_OUT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
}
