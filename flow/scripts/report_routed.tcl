# ===========================================================================
# report_routed.tcl  Extracted timing of a routed stage, one corner
# ===========================================================================
# REPORT_LIBS, REPORT_ODB, REPORT_SDC, REPORT_RULES and REPORT_OUT come from
# the environment. The parasitics go to REPORT_OUT.spef.

foreach library $::env(REPORT_LIBS) {
    read_liberty $library
}
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set out $::env(REPORT_OUT)

# Timing sees the extraction once it is read back
extract_parasitics -ext_model_file $::env(REPORT_RULES)
write_spef $out.spef
read_spef  $out.spef

# Summary
report_worst_slack -max -digits 1 >  $out.summary
report_tns -max -digits 1         >> $out.summary
report_worst_slack -min -digits 1 >> $out.summary
report_tns -min -digits 1         >> $out.summary
report_clock_skew -setup -digits 1 >> $out.summary
report_clock_latency -digits 1    >> $out.summary

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out.setup
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.drv
report_design_area > $out.area
