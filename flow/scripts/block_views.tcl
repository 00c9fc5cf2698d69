# ===========================================================================
# block_views.tcl  Abstract and timing view of a placed partition
# ===========================================================================
# VIEW_LIBS, VIEW_ODB, VIEW_SDC, VIEW_LIB_NAME and VIEW_LIB_OUT come from the
# environment, and VIEW_LEF_OUT when the abstract is wanted too. A session
# holds one corner: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.

set_thread_count $::env(THREADS)

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db  $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model would otherwise carry the source latency into every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_LIB_NAME) $::env(VIEW_LIB_OUT)

if {[info exists ::env(VIEW_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
}
